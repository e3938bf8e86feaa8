Top: constraints, hold ECO and whole sign-off runs
==================================================

The top's first sign-off (``runs/lombok_aqm_first_route.rst``) missed on
its constraints and configuration rather than on its layout. This record
covers the fixes to those, two layout fixes that the next runs called for,
the bench's new queue-fill run, the assertions behind the surviving
mutants, and the whole sign-off runs of all three levels that followed,
each from ``make signoff-LEVEL SIGNOFF_FLAGS=--record``.

Reset and scan ports in functional mode
---------------------------------------

The reset pins' input delay counted from the registers' mean clock arrival,
as the port budgets do, while their one-period bound was set with
``-ignore_clock_latency``. The 0.5 to 0.6 ns of latency then stood on the
launch side alone::

   fail output_setup/func/SS -0.11659 ns (at least 0), rst_n to dep_ready;
        3 of 85 endpoints miss, by 0.196 ns in all

A reset pin has no relation to the registers' clock arrival, so its delay
now counts from the clock's source, and the bound is its propagation
alone. The scan ports had the shift mode's budget in the functional mode
too, which no budget of the specification covers there::

   fail input_delay/func scan_in[0], scan_in[1], scan_in[2] and 4 more:
        no [[timing.port]] gives input_ns

Functional mode holds ``scan_en`` at 0, so the scan ports are static there.
A first try that left them without a delay failed ``constrained`` (eight
inputs and eight outputs with no delay) and ``exceptions`` (false paths that
then matched nothing). They now take the resets' treatment: zero delay from
the clock's source, a bound of one core period and no hold check. The
flow's repair behind the clock tree still times them as the shift mode
does (``flow/lombok_aqm/scan_ports.tcl``), so the end flops of each chain
keep their hold.

The crossing check then named ``scan_in[4]``, which enters bank chains
without a top flop ahead of them, as an asynchronous input. The scan inputs
are listed as static in functional mode. ``u_reset.core_ready``, which the
reset pin clears at once and which gates every ready and decision valid, is
listed as scheme ``other`` ahead of the reset's entry, with the bench's
reset run as its test. ``apb_paddr[1:0]`` and the lockup latches are listed
under ``[[allow]]``, and the partitions' ``scan_in`` pins are held at 0 with
``scan_en`` for equivalence.

With these, ``sdc``, ``constrained``, ``exceptions``, ``crossings``,
``structure`` and ``slack`` passed on the last routed top of the first
record (``signoff run --only``, folder ``build/signoff/top_probe``).

Typical views of the partitions
-------------------------------

Sign-off times the top's clock slew at the typical corner and needs each
partition's typical timing model there. ``flow/views.mk`` now writes it in a
session of its own, from the same database, parasitics and constraints as
the slow and fast models, so that the top's configuration no longer reads
hand-written views.

Slew and the stage records
--------------------------

The first layout on the new constraints read two nets of the register block
over the 320 ps slew limit::

   fail slew/func/SS: 2 pins over; worst load_slew5325/A 0.376 ns (at most 0.32),
        load_slew5927/A 0.3357 ns (at most 0.32)

Slew repair now keeps a 20% margin (``SLEW_MARGIN``). Its first rebuild
showed the same layout, because the floorplan's record held only its
database's digest: a setting that left the floorplan unchanged reran the
floorplan alone. The record now carries the digest of the floorplan's
inputs as well, and the next rebuild ran every stage. The slew limit was
then met at every corner.

Hold after routing
------------------

That layout read hold misses of a picosecond and a half at FF on two scan
paths into the register block, in the flow's own extraction as in
sign-off's::

   fail hold/func/FF: -0.001546 ns (at least 0),
        u_apb_core.access_wdata[19]$_SDFF_PP0_/QN to u_regs.mg_write$_SDFF_PP0_/SI

The flow's hold repair before routing saw the clock tree's estimated wires.
A scripted ECO stage between routing and finishing
(``flow/lombok_aqm/eco_hold.tcl``, ``make eco-lombok_aqm``) now extracts
the routed wires, reads them into each corner, repairs hold to a 5 ps
margin, legalizes, routes the changed nets incrementally and fills the rows
again.

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - before the ECO
     - after the ECO
   * - worst hold (ps)
     - -1.44
     - +12.97
   * - worst setup at SS (ps)
     - +101.86
     - +101.86
   * - cells added, resized
     -
     - 44 hold buffers, 31 resized
   * - router violations
     - 0
     - 0

Sign-off's ``slack``, ``clocks`` and ``electrical`` then passed on the
result (``--only``, folder ``build/signoff/top_probe``).

Queue-fill run of the bench
---------------------------

The top's mutants stood at 25 of 30 against a bar of 85%. A new bench run,
``+test=queues``, fills each bank's departure queue until ``dep_ready``
falls, holds it full, takes a core reset with bank 2's queues full, fills
all four banks again and reads back every VOQ it touched. It fails if
``dep_ready`` never falls. It caught mutant 8 (a wrong reset value of the
event bus's departure valid), whose stale departure returned one credit too
many, so that a full queue overflowed and record depths came out wrong.
With it the top's sign-off read 26 of 30 on bench, coverage and mutants
alone. The four mutants left cannot be told apart at the ports.

Claims behind the surviving mutants
-----------------------------------

Three of the four survivors are harmless only because of a property of the
design. Each property is now an assertion in ``tb/aqm_claims.sv``, bound to
the RTL module that holds it, and ``make check-claims`` runs all eleven top
bench runs in the simulator with the assertions in place. Sign-off's own
bench runs leave the file out, because its design check refuses a bench
that reaches inside the design. With the file in the bench's list it read::

   fail bench/inside: 3 places where the bench reaches inside the design:
        tb/aqm_claims.sv:76 bind aqm_top_ingress, ...

``make check-claims-bad`` runs ``+test=congest`` three times with
``tests/claims_bad_tb.sv``, which breaks one claim in each, and passes only
when that claim's assertion, and no other, fails the run.

- 7 (the ingress skid head's clock enable held on) matters only when a
  request waits at the head. ``head_never_waits``, bound into each request
  pipe's ``aqm_top_ingress``, fails in any cycle in which the head holds a
  request that does not leave. It held in every run. Holding pipe 0's head
  pop low for eight cycles fails it. The departure pipe is built from the
  same module but is left out, because its head waits whenever a departure
  queue is full. A first version that included it failed in
  ``+test=order``. The same claim covers control mutant 97 (pipe 1's spare
  register loading every cycle), because the spare loads only while the
  head waits.
- 10 (a sweep always ranked ahead of a management access in bank 1) changes
  an order that the interface leaves free (Lombok-AQM interface, sections
  "Sweeps" and "Requests that meet"). No assertion stands for it.
- 11 (the divider's stage 2 valid without reset) is cleared before release
  whenever the bank's reset lasts two edges, since stage 1 is cleared on the
  first and hands its zero to stage 2 on the second. ``reset_two_edges``,
  bound into each bank's divider, fails when the bank's registered reset is
  low at one edge and high at the next. It held in every run. Forcing bank
  1's reset register low for one edge fails it. The claim holds in
  functional mode only, because ``test_mode`` bypasses the synchronizers.
- 14 (entry 14 of lane 2's result queue reloading) matters only when that
  queue is full. ``queue_never_full``, bound into each lane's result queue,
  fails when a queue holds 24 results, its depth and its bank's result
  credits. It held in every run. Holding the profile replicas for 400 cycles
  while ``+test=congest`` sends both pipes to bank 2 fills lane 2's queue
  and fails it.

A probe bound beside the assertions for the same eleven runs (not
committed) showed how much room the claims have. The shortest bank reset
was exactly two edges, in ``+test=reset``, where the pin is released
between edges and the synchronizer gives the two edges of its release. The
fullest result queue held 3 results, in ``+test=macro``.

Each assertion checks the condition that keeps its mutant harmless, so it
cannot kill that mutant. With each of the three changes applied to a copy
of the RTL, widened to every instance of its module (both request pipes,
all banks, all lanes), all eleven runs still passed in the simulator and no
assertion fired.

The three breaks also failed their runs in a build by hand with sign-off's
simulator command and the breaking file added. Sign-off's bench check passed
all eleven runs with the assertions bound, in a ``--only design,bench`` run
that listed the file. Sign-off's mutant count
is unchanged, since its own bench runs do not include the assertions. Its
mutants run on a flattened netlist, which the assertions could not be bound
into in any case.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-claims``
     - 11 of 11 runs pass, no assertion fired
   * - ``make check-claims-bad``
     - each break fails its run on its own assertion
   * - sign-off bench
     - 15 of 15 items
   * - sign-off mutants, all and control
     - 26 of 30, 18 of 20, the same survivors
   * - sign-off coverage, lines and branches
     - 100%, 99.4%
   * - sign-off gatesim, synthesized and final netlists
     - 22 of 22 items

The sign-off rows come from ``signoff run signoff/lombok_aqm.toml --only
bench,coverage,mutants,gatesim`` (folder ``build/signoff/tb_probe``, SIGNOFF
PARTIAL with all four passed), with the bench's file list unchanged and
gatesim on the netlists of the signed-off base layout.

Partitions
----------

Both partitions' whole runs were repeated with the new bench, on the same
layouts and GDS that the top merges. Both read SIGNOFF PASS, with the same
figures as their first runs (``runs/partition_signoff.rst``).

Whole runs
----------

With the layout above, the top's whole run read SIGNOFF PASS, with the
levels check finding both partitions' passing runs on the GDS that it
merges. The history of ``runs/signoff_verdicts.rst`` holds the check lines
of all three runs.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - aqm_bank
     - aqm_decision
     - lombok_aqm
   * - setup at SS, functional (ps)
     - +56.1
     - +45.9
     - +101.0
   * - hold at SS / FF (ps)
     - +28.2 / +5.9
     - +22.6 / +8.4
     - +20.2 / +12.9
   * - setup at SS, shift (ns)
     - +4.73
     - +4.65
     - +1.00
   * - clock latency at SS, skew (ps)
     - 211, 10.6
     - 272, 33.6
     - 590, 86.1
   * - port register skew at SS, clock slew at TT (ps)
     - 4.0, 29.7
     - 18.3, 39.0
     - 12.0 (at most 58.8), 32.2 (at most 60)
   * - static drop VDD / VSS (share)
     - 0.35% (0.7%)
     - 0.26% (0.7%)
     - 1.27% / 1.17% (1.3%)
   * - power on the workload
     - 34.7 mW
     - 34.4 mW
     - 177.5 mW, the partitions included
   * - DRC, LVS
     - clean
     - clean
     - clean, 258 rules
   * - mutants, all and control
     - passed
     - passed
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - passed
     - passed
     - 100%, 99.4%

The top's static drop now includes the partitions' own power, and its
margin on VDD is 0.03 points. The drop rests on the assumed bump plan.

The project's own checks then ran on these runs' netlists, parasitics and
DEFs (``make check-routed-aqm_bank check-routed-aqm_decision
check-routed-lombok_aqm check-four-state check-scan check-flat-timing
check-slvt``), and all passed. Flat timing, with the top's constraints as
resolved on its final database, read setup +45.9 ps and hold +20.1 ps at SS
and +7.8 ps of hold at FF in the functional mode, and met the shift mode.
An earlier pass of the same check, on the committed constraints, read
-16.4 ps of hold on ``scan_in[1]`` in the shift mode, because with the
partitions' registers linked in the mean clock arrival that the port
budgets count from fell from 590 to 492 ps. It also counted 216 full
adders' carry outputs, which feed only their own cell, as nets without
parasitics. Both were faults of the check, fixed there.

Rebuild from a clean checkout
-----------------------------

A clean clone of the repository first stopped at the top's floorplan,
whose digest read the decision unit's abstract before any rule had made it.
With that dependency added, ``make final-lombok_aqm views-aqm_bank
views-aqm_decision`` at four threads built all three levels from the
clone's own synthesis. Each final DEF equals the signed-off one line for
line below its header, as do the partitions' slow and typical views and the
top's netlist; the bank's DEF came out the same at three threads too. The
merged GDS files differ only in their time stamps. This covers the layouts
that ``make signoff`` rebuilds. The whole ``make signoff`` from a clean clone
at commit ``27b0e1f``, at three threads, then passed both partitions' whole
runs (each 28 checks, their records compared), and the top's run passed
29 checks and failed only ``record``, since that commit's
``runs/signoff.csv`` had no row for the top yet.
