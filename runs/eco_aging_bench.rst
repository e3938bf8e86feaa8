ECO bench: the sweep aging run
==============================

Each bank takes one sweep every ``SWEEP_INTERVAL`` cycles on its
maintenance lane, behind corrections and record accesses. A maintenance
source that has waited ``MAINT_WAIT_LIMIT`` (8) cycles goes ahead of the
other maintenance work and closes its macro to the event lane
(*Lombok-AQM plan*, section Function). The ECO bench's thirteenth run,
``+test=aging``, checks the pace of sweeps that follows from this rule, as
*Lombok-AQM interface*, section Sweeps, gives it.

Survivor 104
------------

The top's mutant check left control mutant 104 alive in release 1.2 and in
the ECO's run::

   rtl/aqm_bank_issue.sv:133: the value after 'head_cor = 1'b1;' stuck at 0 in 'head_sweep = 1'b1;', in the logic of u_bank3.u_issue.head_sweep

The mutated point is the OR that line 133 adds to ``head_sweep``. Its other
input, the value that the rest of the priority chain gives from line 135 on,
is held at 0. Bank 3 then takes a sweep only once it has waited 8 cycles,
and never through the promoted or the plain sweep branch. At the reset
interval of 8, every second interval ends while its sweep still waits, so
the bank sweeps at half pace. Sweeps do reach the limit in the other runs.
A probe bound into the issue logic (not committed) counted 3 to 6 sweeps
per bank through the aged branch in ``+test=workload`` and several hundred
in ``+test=congest``. No run counted the VOQs that a bank swept, though,
and the scoreboard's rate bounds accept any number of sweeps.

Clearing the ``1'b1`` on line 133 instead, so that an aged sweep is never
picked, is a different fault. The bank's sweeps then stop at the first aged
sweep until ``sweep_enable`` is cleared. In bank 3 alone it already fails
``+test=congest`` and ``+test=macro`` in the simulator, but not 104. The
run was written to catch both.

The run
-------

#. With sweeps off, each of 2,040 VOQs gets one departure of 1,500 bytes
   (23 units). Each bank keeps two VOQs of macro 0 apart: one whose profile
   drops every packet, and a drain filled with 4,000 bytes. ``RATE_FLOOR``
   is 1.
#. Busy window: ``SWEEP_INTERVAL`` 16 for 768 cycles. Both pipes send to
   the dropped VOQ of one bank, and every departure of 1 byte goes to that
   bank's drain, for 64 cycles a bank in turn, bank 3 first. The event lane
   then holds macro 0 in every cycle, and the corrections wait there, ahead
   of the sweep, until it ages.
#. One 64-byte enqueue goes into each of the 2,040 VOQs. A swept VOQ gives a
   delay of 89 (rate 736) and one still waiting gives 511. The swept VOQs of
   each bank must form one run, one VOQ for each interval in the window.
#. Idle window: ``SWEEP_INTERVAL`` 8 for 512 cycles with no traffic. One
   more enqueue goes into the VOQs that follow each bank's run. The new run
   must start at the first of them and again hold one VOQ per interval.
#. Each dropped VOQ is read back with a depth of 0.

The bounds of each window come from the cycles at which its two
``CONTROL`` writes started and ended, with the bench's 32-cycle allowance
for a configuration write to reach the banks, less one for a sweep that may
still wait when sweeps stop. The scoreboard checks every decision as in the
other runs. The run takes 6,206 cycles, 1.3 s in the simulator with its
build and 0.4 s in Verilator, where the other twelve took 13.1 s together.

Results
-------

The mutants were run on a scratch copy of the patched RTL. For bank 3
alone, ``u_bank3`` took a renamed copy of the bank and its issue logic. The
mutant as sign-off draws it is the same fault as clearing the ``1'b1`` of
lines 137 and 141. It was also run in sign-off's own form, the ECO top's
mutated netlist from its last mutant run, rebuilt in Verilator with the new
bench by sign-off's command line and selected by ``+signoff_mutant=104``,
with seeds 1 to 3. It gave the same counts there, and the netlist with no
mutant on passed all 13 runs.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - RTL
     - swept in bank 3, busy (44 to 57)
     - swept in bank 3, idle (58 to 83)
     - run
   * - patched
     - 51
     - 71
     - BENCH PASS
   * - frozen (release 1.2)
     - 51
     - 71
     - BENCH PASS
   * - mutant 104, bank 3
     - 51
     - 35
     - BENCH FAIL
   * - mutant 104, every bank
     - 51
     - 35, and 35 in each other bank
     - BENCH FAIL
   * - line 133 cleared, bank 3
     - 0
     - not checked
     - BENCH FAIL
   * - line 133 cleared, every bank
     - 0, and 0, 4 and 8 in banks 0 to 2
     - not checked, and 71 in banks 1 and 2
     - BENCH FAIL

With no run under congestion, a bank has no point for the idle window to
go on from, and the run notes that the window is not checked there. The
busy window has failed it already.

The patched RTL and mutant 104 in bank 3::

   [4548] aging: bank 3: 51 VOQs swept under congestion, local index 10 to 60, expected 44..57
   [5519] aging: bank 3: 71 VOQs swept idle from local index 61, expected 58..83
   BENCH PASS

   [4550] aging: bank 3: 51 VOQs swept under congestion, local index 5 to 55, expected 44..57
   [5519] aging: bank 3: 35 VOQs swept idle from local index 56, expected 58..83
   ERROR cycle 5519: aging bank 3: 35 VOQs swept idle, expected 58..83
   BENCH FAIL

The other four survivors of the 30 and control survivor 97 still pass the
run, as their reasons predict (*Top: constraints, hold ECO and whole
sign-off runs*, section Claims behind the surviving mutants).

The other twelve runs still pass on the patched RTL in both simulators.
``make check-claims ECO=certain`` passed all 13 runs with the claims bound,
in 28 s. ``make eco-certain-frozen`` and ``make eco-certain-frozen-bad``
behave as before, since the certain run is unchanged.

Where the run stands
--------------------

Sign-off takes at most twelve runs in a design's bench, and the ECO
design's bench has twelve. The aging run therefore stands as an
``[[extra_bench]]`` of both ECO top configurations. Mutants and coverage
take it, but the bench check does not, and a run with ``--release`` counts
the design's own bench alone, so at a release 104 still counts as a
survivor. ``make check-claims ECO=certain`` runs it with the other twelve.

Sign-off's count
----------------

``make mutants-lombok_aqm_eco MUTANTS_JOBS=4`` was run at commit
``1335fbd`` in a working build, from 04:56 to 05:17 UTC (1,260 s, beside
the project's checks of a release run). Sign-off now counts 104 as caught
by the aging run::

   104,control,caught,lombok_aqm_tb.test=aging,"...rtl/aqm_bank_issue.sv:133: the value after 'head_cor = 1'b1;' stuck at 0 in 'head_sweep = 1'b1;', in the logic of u_bank3.u_issue.head_sweep"
   PASS  mutants      2 of 2 items passed, 1260 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - draw
     - design's bench alone
     - with the aging run
   * - all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - control
     - 18 of 20 (90%)
     - 19 of 20 (95%)

The same four of the 30 and control survivor 97 survive, with the reasons
that the top's run record gives.

At the same commit, ``make -j2 coverage-lombok_aqm_eco
function-lombok_aqm_eco SIGNOFF_JOBS=4`` passed (05:26 to 05:41 UTC).
Coverage with the aging run is unchanged, 100% of lines (845 of 845) and
99.4% of branches (325 of 327), with the same two branches left, and the
function run's bench check passed its 16 items on the design's twelve
runs, which the aging run does not join.

Not run
-------

- Seeds other than 1 in the simulator, and other than 1 to 3 in Verilator.
- Gate-level simulation of the run.
