Base 1023 in the RTL: bench, mutants and coverage
=================================================

Release 1.3 made a profile base of 1023 give a probability of 1024 as an
ECO on the frozen design (*Base-1023 ECO: bench, mutants and coverage*).
Release 2.0 re-implements every layout, so the change now stands in the
sources themselves, at commit ``93ab706``. Its reason is unchanged: a
segment that starts at delay 0 must be able to drop or mark every packet
(*Lombok-AQM design review*, R7), and the bench's ``+test=certain`` fails on
release 1.2's probability stage. The committed probability stage, reference
model and bench are the release 1.3 patch applied to the frozen files, byte
for byte. The four directed cases in ``tests/cases`` come out of
``generate.py`` unchanged with the new model.

Bench runs
----------

Sign-off takes at most twelve runs per bench. The certain run is the
twelfth, and the sweep aging checks, which release 1.3 ran as a thirteenth
run beside the design's bench, now close ``+test=congest``. That run
already sends both pipes to a fully dropped VOQ with sweeps on, which is
the traffic that ages sweeps in a bank. The aging part leaves out the ten
VOQs that the first part of the run used, as well as its own dropped and
drain VOQs, because their records no longer start from zero. A bank's
count of swept VOQs may then fall short of the window's lower bound by the
number of VOQs left out in that bank, which is 6 in bank 2 and 4 in the
others. The separate ``+test=aging`` run is gone. The same twelve runs
stand in the benches of the top, the bank and the decision unit.

From the congestion run in the sign-off simulator::

   [15867] congest: bank 3: 50 VOQs swept under congestion, local index 118 to 169, expected 44..58
   [16837] congest: bank 3: 71 VOQs swept idle from local index 170, expected 58..83
   BENCH PASS

With control mutant 104 written into every bank's issue logic (the
``1'b1`` of lines 137 and 141 of ``rtl/aqm_bank_issue.sv`` cleared in a
scratch copy), the same run fails in the simulator::

   [17475] congest: bank 3: 34 VOQs swept idle from local index 484, expected 58..83
   ERROR cycle 17475: aging bank 3: 34 VOQs swept idle, expected 58..83
   BENCH FAIL

Release 1.2's probability stage
-------------------------------

``make bench-certain-release12`` runs ``+test=certain`` in the simulator on the
current design with the probability stage of commit ``3951350`` (release
1.2). It passes only when the run fails, every wrong verdict is the one that
a probability of 1023 in place of 1024 gives, there are as many as the run
counts draws of 1023 under a base of 1023, and the only other errors are
the scoreboard's own on those decisions::

   bench-certain-release12: 88 decisions checked, 20 draw 1023 where p is 1024
   bench-certain-release12: lane 0 drop row at delay 0: verdict 0 in place of 2
   bench-certain-release12: PASS the certain run fails on commit 3951350 on exactly its 20 draws of 1023 under a base of 1023, and on nothing else

``make bench-certain-release12-bad`` runs the same check on the current
stage, where the run passes, and expects ``FAIL the run did not fail: BENCH
PASS``. It did. A commit that git can't show fails the check as well.

Results
-------

The sign-off runs were made at commit ``0add5dd`` with four jobs each, and
every output folder outside the build tree.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - check
     - release 1.3 ECO, design's bench alone
     - commit ``0add5dd``
   * - bench runs
     - 12, and the aging run apart
     - 12
   * - top ``--only lock,design,bench``
     - PASS, bench 16 of 16
     - PASS, bench 16 of 16, 208 s
   * - bank and decision unit ``--only lock,design,bench``
     - decision unit PASS, the bank not run
     - PASS, bench 15 of 15 each
   * - mutants, all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants, control
     - 18 of 20 (90%)
     - 19 of 20 (95%), one more proved equivalent
   * - coverage, lines and branches
     - 100% (845 of 845), 99.4% (325 of 327)
     - 100% (845 of 845), 99.4% (325 of 327)
   * - ``make check-claims``
     - 13 of 13 runs
     - 12 of 12 runs, 16 s, and ``check-claims-bad`` passed

The twelve runs took 7.2 s of simulation together in the sign-off
simulator, against the bench's 40 s. The mutant check counts 104 as caught
by the congestion run::

   104,control,caught,test=congest,"rtl/aqm_bank_issue.sv:133: the value after 'head_cor = 1'b1;' stuck at 0 in 'head_sweep = 1'b1;', in the logic of u_bank3.u_issue.head_sweep"
   PASS  mutants      2 of 2 items passed, 634 s

The certain run catches mutants 13 and 92, both on the clock enable of lane
2's LFSR. The two branches left uncovered are those of earlier releases,
the APB bridge's idle ``else`` and the reset synchronizer's ``test_mode``
arm.

Survivors
---------

Mutants 7, 10, 11 and 14 of the 30 and control mutant 97 survive, as in
the earlier release runs. None lies in the probability stage, and the
reasons for all five stand in *Top: constraints, hold
ECO and whole sign-off runs*, section Claims behind the surviving mutants.
``make check-claims`` holds the claims behind 7, 11, 14 and 97 on all
twelve runs. Mutant 10 changes an order that the interface leaves free.

Not run
-------

- ``--release`` with ``--only``, which sign-off refuses (``SIGNOFF ERROR: a
  release runs every check: drop --only``). The mutant figures come from
  ``--only mutants``. The top's configuration has no extra bench, so that
  count rests on the design's own twelve runs, which is what a release
  counts.
- Gate-level simulation and every layout check, which need the new netlists
  and layouts.
- Seeds other than 1, and the mutant 104 change in bank 3 alone in the
  simulator. Sign-off's own mutant 104 is in bank 3.
