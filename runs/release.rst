Release sign-off runs
=====================

Release 2.1
-----------

Release 2.1 is release 2.0 with the APB bridge's mend that
``runs/bridge_short_reset.rst`` records. It was made in three steps in one
clean clone, with an empty ``build/`` and home folder, on 15 cores:

1. At commit ``634be02``, ``make signoff-layouts`` synthesized every level
   and built both revisions' layouts, 06:15:52 to 06:20:51 UTC. A call at
   ``7f319c6`` had built the partitions a few minutes before; their
   synthesis reads the whole RTL file list, so they were synthesized and
   laid out again and came out as before. The bank's and the decision
   unit's DEF, netlist, parasitics, abstract and SS, FF and typical views
   equal release 2.0's byte for byte (their GDS differ in time stamps
   alone), in both revisions.
2. ``signoff run --only bench,design,size,placement,routing,power,slack,sdc,constrained,exceptions,record --record``
   ran for both tops on those layouts, each in a checkout of its own that
   shares the clone's ``build/``. Their rows make the record of commit
   ``aaf5eb8``. The tops' power rows keep release 2.0's, since a partial
   run reads the top's own power alone (4.66 mW); the partitions' rows are
   unchanged.
3. The clone moved to ``aaf5eb8``, which differs from ``634be02`` only in
   ``runs/signoff.csv``, and ran ``make signoff SIGNOFF_FLAGS=--release``
   from 06:39:54 to 08:11:52 UTC (92 min). Every layout stage found its
   inputs unchanged and rebuilt nothing.

::

   SIGNOFF PASS aqm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lombok_aqm_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lombok_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: finished 2026-12-23 08:11:52

The make log lists no failure. Each run's check lines are in
``runs/signoff_verdicts.rst``. The tops' power came out at 178.20 and
178.17 mW, within the record's 2% of the kept 178.00 and 177.94 mW.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS / FF
     - drop
     - power
     - cell area
   * - ``aqm_bank``
     - +47.2 ps
     - +29.2 / +1.8 ps
     - 0.35%
     - 34.70 mW
     - 2,822 um2
   * - ``aqm_decision``, both revisions
     - +46.6 ps
     - +29.3 / +8.3 ps
     - 0.26%
     - 34.73 mW
     - 4,559 um2
   * - ``lombok_aqm``
     - +28.5 ps
     - +50.9 / +17.3 ps
     - 1.28% VDD, 1.17% VSS
     - 178.20 mW
     - 2,932 um2
   * - ``lombok_aqm_narrow``
     - +43.1 ps
     - +56.6 / +21.2 ps
     - 1.28% VDD, 1.17% VSS
     - 178.17 mW
     - 2,832 um2

The base top's worst setup path runs from bank 2's ``scan_out[1]`` to its
lockup latch, timed in the functional mode; the narrower top's from
``req0_valid`` into ``u_inflight0.count[5]``.

Mutants: the top 26 of 30 and 18 of 20 control (survivors 7, 10, 11 and
14, control 92 and 98, as in release 2.0), the bank 28 of 30 and 16 of 20,
the decision unit 29 of 30 and 19 of 20. Coverage: 100% of lines and
99.7% of branches at the top (341 of 342; the one left is a branch of
``rtl/aqm_reset_sync.sv``).

The project's checks all passed on both revisions:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrower
   * - ``check-routed-*``
     - utilization 54.0% and 52.8%; channels 11.88, 8.10 and 4.32 um; a
       third of every M7 period free, 26 whole periods
     - the same partitions and channels; 23 whole periods
   * - ``check-flat-timing``
     - func SS setup +28.4 ps, hold +29.5 ps; FF hold +8.3 ps; shift SS
       setup +981 ps
     - func SS setup +39.5 ps, hold +29.5 ps; FF hold +8.3 ps; shift SS
       setup +954 ps
   * - ``check-slvt``
     - bank 1.66%, decision unit 1.72%, top 2.31%, block 1.81%
     - top 1.67%, block 1.68%
   * - ``check-spares``
     - 16, 37 and 34 complete groups (1.36%, 1.95%, 1.39%); farthest logic
       cell 16.6, 16.6 and 16.8 um from a group
     - the top's 34 groups (1.45%), farthest 16.2 um
   * - ``check-handoff``
     - 948 arcs at SS and FF at both points, worst 1.37 ps
     - 948 arcs, worst 0.95 ps
   * - ``check-partition-views``
     - 1,200 bank and 1,904 decision-unit arcs, worst 1.00 ps
     - the same
   * - ``check-scan``, ``check-four-state``, ``compare-revisions``,
       ``check-claims`` and the bad-input checks
     - PASS
     - PASS

The model raise moved no arc of the base top and one of the narrower SS
model, the setup from ``clk`` to a rising ``req1_valid``, by +3.25 ps
(written 27.34 ps, routed 30.59 ps), where both timers agreed. No arc was
left as written for want of the second timer's agreement.

The release's ``check-claims`` ran the three claims of its commit. The
event lane's turn claim came after it (``runs/turn_claim.rst``).

Release 2.0
-----------

Release 2.0 is its first run's design (below) with the three mends and the
two fixes of the rebuild that ``runs/release20_mends.rst`` records. It was
made in three steps in one clean clone, with an empty ``build/`` and home
folder, on 15 cores:

1. At commit ``3b6c07a``, ``make signoff-layouts`` synthesized every level
   and built both revisions' layouts, 03:07 to 03:24 UTC. The first call
   was stopped at the top's placement by a command meant for another
   build, and a second call went on from the stages already saved, since
   their inputs had not changed.
2. ``signoff run --only bench,design,size,placement,routing,power,slack,sdc,constrained,exceptions,record --record``
   ran for each of the five configurations on those layouts, each in a
   checkout of its own that shares the clone's ``build/``, partitions
   first. Their rows make the record of commit ``ace10d3``. The tops' power
   rows keep release 2.0's first figures, because a partial run reads the
   top's own power alone (4.6 mW) and the whole run adds the partitions'.
3. The clone moved to ``ace10d3``, which differs from ``3b6c07a`` only in
   ``runs/signoff.csv`` and the design review, and ran ``make signoff
   SIGNOFF_FLAGS=--release`` from 03:44:52 to 05:17:30 UTC (93 min). Every
   layout stage found its inputs unchanged and rebuilt nothing.

::

   SIGNOFF PASS aqm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lombok_aqm_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lombok_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: finished 2026-12-23 05:17:30

The make log lists no failure. Each run's check lines are in
``runs/signoff_verdicts_release20.rst``. The tops' power came out at 178.11 and
178.19 mW, within the record's 2% of the kept 178.00 and 177.94 mW.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS / FF
     - drop
     - power
     - cell area
   * - ``aqm_bank``
     - +47.2 ps
     - +29.2 / +1.8 ps
     - 0.35%
     - 34.70 mW
     - 2,822 um2
   * - ``aqm_decision``, both revisions
     - +46.6 ps
     - +29.3 / +8.3 ps
     - 0.26%
     - 34.73 mW
     - 4,559 um2
   * - ``lombok_aqm``
     - +64.2 ps
     - +17.9 / +5.1 ps
     - 1.28% VDD, 1.17% VSS
     - 178.11 mW
     - 2,904 um2
   * - ``lombok_aqm_narrow``
     - +96.6 ps
     - +55.2 / +22.4 ps
     - 1.28% VDD, 1.17% VSS
     - 178.19 mW
     - 2,938 um2

Mutants: the top 26 of 30 and 18 of 20 control (survivors 7, 10, 11 and
14, control 92 and 98), the bank 28 of 30 and 16 of 20, the decision unit
29 of 30 and 19 of 20. Coverage: 100% of lines and 99.4% of branches at
the top.

The project's checks all passed on both revisions:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrower
   * - ``check-routed-*``
     - utilization 54.0% and 52.8%; channels 11.88, 8.10 and 4.32 um; a
       third of every M7 period free, 26 whole periods
     - the same partitions and channels; 23 whole periods
   * - ``check-flat-timing``
     - func SS setup +40.2 ps, hold +15.7 ps; FF hold +2.1 ps; shift SS
       setup +990 ps
     - func SS setup +40.2 ps, hold +29.5 ps; FF hold +8.3 ps; shift SS
       setup +934 ps
   * - ``check-slvt``
     - bank 1.66%, decision unit 1.72%, top 3.16%, block 1.98%
     - top 1.92%, block 1.73%
   * - ``check-spares``
     - 16, 37 and 34 complete groups (1.36%, 1.95%, 1.38%); farthest logic
       cell 16.6, 16.6 and 16.4 um from a group
     - the top's 34 groups (1.39%), farthest 17.8 um
   * - ``check-handoff``
     - 948 arcs at SS and FF at both points, worst 1.52 ps
     - 948 arcs, worst 1.33 ps
   * - ``check-partition-views``
     - 1,200 bank and 1,904 decision-unit arcs, worst 1.00 ps
     - the same
   * - ``check-scan``, ``check-four-state``, ``compare-revisions``,
       ``check-claims`` and the bad-input checks
     - PASS
     - PASS

The model raise moved no arc in either revision. It left 4 (base) and 6
(narrower) arcs at SS as written, such as the setup of ``req1_data[28]``,
which the router's timer read 2.2 ps later than the model and the open
timer 0.15 ps earlier.

Release 2.0's first run
-----------------------

Release 2.0's first build is a new implementation of every level of both revisions with
spare cells (``runs/spare_cells.rst``), from RTL that holds the
certain-base change (frozen at ``93ab706``). A clean clone of commit
``b20c5a7`` with an empty ``build/`` and home folder ran ``make signoff
SIGNOFF_FLAGS=--release`` from 16:43:22 to 18:29:57 UTC (107 min). It is
not signed off: every run failed ``record``, or ``levels`` behind it, and
the hand-off and partition view checks failed with them.

::

   SIGNOFF FAIL aqm_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL aqm_decision (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL aqm_decision_narrow (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lombok_aqm (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL lombok_aqm_narrow (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
           fail setup_slack_ns: 0.030904, recorded as 0.056138 (within 0.0235)
           fail cell_area_um2: 4555.2, recorded as 4456.6 (within 89.1)
           fail aqm_bank: build/signoff/aqm_bank/report.json says FAIL

``record`` compares each run's figures with ``runs/signoff.csv``, which
still held release 1.3's. The bank's setup slack, the decision unit's cell
area and the base top's setup slack moved by more than its tolerance, the
narrower top's figures stayed within it. ``levels`` fails at a top when a
partition's run does not read PASS. The record is renewed after the run,
at a later commit, from ``signoff run --record`` runs of the same layouts,
and each of its rows equals the figure of this run's report. A new clean
release run at that commit remains to be made. Every other check of the
five runs passed, among them DRC and LVS, ``ir``, ``gatesim``, coverage
(100% lines, 99.4% branches) and mutants (86.7% of all, 95% of the control
mutants, 19 of 20 with survivor 104 caught by the congestion run).

Every layout was rebuilt, and the stage records chained as before. The
partitions' final DEFs equal those of a working build made from the same
sources, the tops' do not (the working top had been placed on partition
models from before the macro clock change, see ``runs/spare_cells.rst``).

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff-checks`` ran on both revisions. Every check passed but two,
which read the sign-off runs' verdicts:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrower
   * - ``check-routed-*``
     - every rule met; utilization 54.2% and 52.7%; channels 11.88, 8.10
       and 4.32 um; a third of every M7 period free
     - every rule met; the same partitions and channels
   * - ``check-four-state``, ``check-scan``
     - PASS; chains of 2,366 (bank), 3,670 and 3,671 (decision unit) and
       4,413 to 4,733 and 80 (top), no spare flop on a chain
     - PASS, the same lengths
   * - ``check-flat-timing``
     - PASS: func SS setup +30.9 ps, hold +26.3 ps; FF hold +7.6 ps;
       shift SS setup +985 ps
     - PASS: the same func figures; shift SS setup +995 ps
   * - ``check-slvt``
     - PASS: top 2.13%, block 1.73%
     - PASS: top 2.65%, block 1.83%
   * - ``check-spares``
     - PASS: 16, 36 and 33 complete groups; farthest logic cell 16.4,
       16.8 and 16.2 um from a group
     - PASS: the top's 34 groups, farthest 16.3 um
   * - ``check-handoff``
     - FAIL on the top's run verdict alone; 948 arcs at SS and FF at both
       points within 1.25 ps
     - FAIL: the run verdict, and 10 setup arcs of ``dep_data[0]``,
       ``[6]``, ``[16]``, ``[17]`` and ``req0_data[1]`` 2.0 to 3.2 ps
       pessimistic at SS and FF
   * - ``check-partition-views``
     - FAIL on the partitions' run verdicts alone; 1,200 and 1,904 arcs
       within 0.94 ps
     - the same
   * - ``check-handoff-bad``, ``check-partition-views-bad``,
       ``check-spares-bad``, ``check-claims``
     - PASS
     - (base only)
   * - ``compare-revisions``
     - (narrower only)
     - PASS: pins, partition placements and the bank GDS identical

The narrower top's ten failing arcs are the ones that ``make handoff``
raised. The raise times the routed top with the router and moved each of
them by 2.0 to 3.1 ps towards the router's figure, while the hand-off
check's timing of the same database put them back where the writer had
them, within 0.05 ps of the written values::

   raise-model-arcs: setup clk -> dep_data[17] rise max: written -239.98 ps, routed -236.92 ps, moved +3.06 ps
   check-handoff: FAIL arc SS setup clk -> dep_data[17] rise max: model -236.92 ps, routed -240.01 ps, +3.09 ps

The two timers disagree by about 3 ps on these input paths of the narrower
top, more than the raise's threshold, and the written model follows the
open timer there (tools/README.rst). A raise that moves an arc only where
both timers find the model optimistic would leave them as written. It is
not made yet.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``aqm_bank``
     - ``aqm_decision`` (both)
     - ``lombok_aqm`` base
     - ``lombok_aqm`` narrower
   * - setup at SS, functional (ps)
     - +30.9
     - +51.3
     - +98.0
     - +125.4
   * - hold at SS / FF (ps)
     - +28.1 / +8.8
     - +26.3 / +7.6
     - +48.1 / +19.6
     - +30.0 / +15.2
   * - static drop, VDD / VSS
     - 0.48% / 0.48% (share 0.5%)
     - 0.31% / 0.21% (share 0.5%)
     - 1.28% / 1.17% (share 1.5%)
     - 1.27% / 1.17% (share 1.5%)
   * - power at TT on the workload (mW)
     - 34.68
     - 34.65
     - 178.00
     - 177.94
   * - placed cells of the level
     - 15,305
     - 24,923
     - 21,886
     - 21,243


Release 1.3
-----------

Release 1.3 is release 1.2 with the certain-drop ECO in the decision unit
of both revisions (``runs/eco_certain.rst``). It was made from a clean clone
of commit ``78e334b`` with an empty ``build/`` (a link to an empty folder)
and an empty ``HOME``, in one session, by::

   make signoff SIGNOFF_FLAGS=--release

The command rebuilt every released layout, applied the ECO to both
revisions' decision units, replaced the decision unit in both tops' merged
GDS, and then ran the bank's run and the ECO's four configurations with the
release bars, and the project's checks on the ECO databases of both
revisions. The log opens with::

   signoff: started 2026-12-22 02:54:24 at commit 78e334b, with the ECO certain

and ends with::

   signoff: finished 2026-12-22 05:16:40

The whole run took 142 minutes on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - from (UTC)
     - to
     - minutes
   * - synthesis and both revisions' released layouts, 7 threads a layout
     - 02:54
     - 03:03
     - 9
   * - the ECO of both decision units and the tops' GDS
     - 03:03
     - 03:05
     - 2
   * - three partition runs side by side, 5 jobs each
     - 03:05
     - 03:45
     - 40
   * - both top runs side by side, 7 jobs each
     - 03:45
     - 04:49
     - 64
   * - the project's checks, base then narrower
     - 04:49
     - 05:17
     - 28

The rebuilt final DEFs of every released level equal release 1.2's byte for
byte, and the ECO's final DEF of the decision unit is the same file in both
revisions and equals the one of the working build in which the ECO was
first made. All five whole runs read SIGNOFF PASS with the release bars::

   SIGNOFF PASS aqm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision_narrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lombok_aqm_narrow_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lombok_aqm_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ECO run passes ``frozen`` against the released database, and the
tops' ``levels`` check found the bank's and the decision unit's passing
runs on the GDS that each top merges. Each run's check lines are in
``runs/signoff_verdicts_release13.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - drop
     - power (mW)
     - ECO figures
   * - ``aqm_bank``
     - +56.1
     - +5.9
     - 0.35%
     - 34.67
     -
   * - ``aqm_decision_eco``, ``aqm_decision_narrow_eco``
     - +45.9
     - +8.4
     - 0.26%
     - 34.37
     - 64 cells added, 0 resized, 253 nets rerouted
   * - ``lombok_aqm_eco``
     - +58.8
     - +8.4
     - 1.27%
     - 177.45
     - 0 cells added, removed or resized
   * - ``lombok_aqm_narrow_eco``
     - +110.6
     - +9.2
     - 1.26%
     - 177.48
     - 0 cells added, removed or resized

Setup and hold are the worst of both corners and both modes, and the drop
is the worse rail's, from each run's ``report.json``. The tops' figures
equal release 1.2's but for power, 0.6 uW higher in the decision unit's
share.

The make log lists no failure. ``make signoff-checks ECO=certain`` ran every
project check on the base revision's ECO databases and then on the
narrower one's, and every check passed on both: floorplan and utilization
(53.4% and 51.6%), channels, the M7 third, pin sides and the eastern
keep-out, scan shift through all eight chains of the top and the
partitions' chains, four-state outputs after reset on the patched RTL, the
synthesized netlists with the patched decision unit and the final
netlists, flat timing at SS and FF in both modes (setup +45.90 ps, hold
+22.68 ps at SS and +7.84 ps at FF in the functional mode, in both
revisions), the SLVT share, the claim checkers over the twelve bench runs,
the hand-off check's bad-input case and ``make compare-revisions``. ``make
handoff ECO=certain`` built both revisions' views, and both hand-off checks
passed with their top's ECO run reading PASS: every view belongs to the
signed-off database, and all 948 arcs at SS and FF at both points lie
within 2 ps (worst 1.50 ps in the base, 1.07 ps in the narrower top).

Commits after the release
~~~~~~~~~~~~~~~~~~~~~~~~~

The commits that follow release 1.3, up to the start of release 2.0's work,
change no input of a layout. They add the sweep aging run to the ECO's
bench, as an extra bench of the ECO tops' configurations
(``runs/eco_aging_bench.rst``), and the partitions' view check, ``make
check-partition-views``, to the project's checks
(``runs/partition_views.rst``). Each was run on its own on release 1.3's
build, not in a new release run, so release 1.3's own ``make signoff`` does
not include the view check.

Release 1.2
-----------

Release 1.2 was made from a clean clone of commit ``3951350`` with an empty
``build/`` (a link to an empty folder) and an empty ``HOME``, in one
session, by the command that is now ``make signoff-release12``::

   make signoff SIGNOFF_FLAGS=--release

Its only change from release 1.1 is the narrower top's locked limits file,
taken from the lock, which now bounds the figure that sign-off measures,
``die_width_um``, at 285.12 um, and the removal of the pending row that the
old figure name needed. No file that reaches a build changed. The log opens
with::

   signoff: started 2026-12-21 21:35:40 at commit 3951350

and ends with::

   signoff: finished 2026-12-22 00:09:21

The whole run took 154 minutes on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - from (UTC)
     - to
     - minutes
   * - synthesis and both revisions' layouts, 7 threads a layout
     - 21:36
     - 21:46
     - 10
   * - three partition runs side by side, 5 jobs each
     - 21:46
     - 22:33
     - 47
   * - both top runs side by side, 7 jobs each
     - 22:33
     - 23:46
     - 73
   * - the project's checks, base then narrower
     - 23:46
     - 00:09
     - 23

Every final DEF is byte for byte release 1.1's, and the GDS files differ
only in their time stamps. All five whole runs read SIGNOFF PASS with the
release bars::

   SIGNOFF PASS aqm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lombok_aqm_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lombok_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The narrower top's ``goals`` now passes all five items, ``die_width_um``
among them at 285.12 um. Every figure in each run's ``report.json`` equals
release 1.1's but for the bench's simulation times (``rtl_simulation_s``),
read by a short comparison of the two runs' reports, so the figures and
tables of release 1.1 below hold for release 1.2. Each run's check lines
are in ``runs/signoff_verdicts_release12.rst``; apart from their seconds and order
they are release 1.1's, but for the narrower top's ``goals`` and verdict.

The make log lists no failure. ``make signoff-checks`` ran every project
check on the base revision and then on the narrower one, and every check
passed on both: floorplan and utilization (53.4% and 51.6%), channels, the
M7 third, pin sides and the eastern keep-out, scan shift through all eight
chains, four-state outputs after reset on the RTL, the synthesized and the
final netlists, flat timing at SS and FF in both modes, the SLVT share, the
claim checkers, the hand-off check's bad-input case, and ``make
compare-revisions``. Both hand-off checks passed, the narrower one now with
its top's run reading PASS: every view belongs to the signed-off database,
and all 948 arcs at SS and FF at both points lie within 2 ps (worst
1.50 ps in the base, 1.07 ps in the narrower top).

Release 1.1
-----------

Release 1.1 was made from a clean clone of commit ``84146e3`` with an empty
``build/`` (a link to an empty folder) and an empty ``HOME``, in one
session, by one command::

   make signoff SIGNOFF_FLAGS=--release

The make target synthesizes every level, builds both revisions' layouts,
runs the five whole sign-off runs with the release bars, and then runs the
project's own checks on each revision, the revision comparison among them.
The clone stood beside the locked limits, so every run's ``lock`` check
judged it. Its log opens with::

   signoff: started 2026-12-21 16:14:57 at commit 84146e3

and ends with::

   signoff: finished 2026-12-21 18:51:15; failed: tops checks

.. list-table::
   :header-rows: 1

   * - step
     - from (UTC)
     - to
     - minutes
   * - synthesis and both revisions' layouts, 7 threads a layout
     - 16:15
     - 16:23
     - 9
   * - three partition runs side by side, 5 jobs each
     - 16:23
     - 17:09
     - 45
   * - both top runs side by side, 7 jobs each
     - 17:09
     - 18:24
     - 74
   * - the project's checks, base then narrower
     - 18:24
     - 18:51
     - 28

The whole run took 156 minutes on 15 cores. The only change from release
1.0 (commit ``ca729f4``) that reaches a build is the top's hand-off timing
models: they are now raised where the model writer leaves out a path, and
the hand-off check compares them at a second operating point (*Tools*,
section Timing models; *Lombok-AQM integration*, section Checking the
views). The layouts, the sign-off runs and their figures are those of
release 1.0.

Layouts
~~~~~~~

Every final DEF is byte for byte the one of release 1.0's run, and so equal,
below its header, to the layouts recorded before (``runs/register_block.rst``
for the tops, ``runs/stage_records.rst`` for the partitions). The SHA-256
digests of the DEFs below their ``DESIGN`` and ``UNITS`` lines, first 16
digits:

.. list-table::
   :header-rows: 1

   * - layout
     - digest
   * - ``aqm_bank``
     - ``8f74d40e55545c43``
   * - ``aqm_decision``, both revisions
     - ``d8f0c2b8bc329b6a``
   * - ``lombok_aqm``, base
     - ``480e84b94caf236a``
   * - ``lombok_aqm``, narrower
     - ``ff9daa1823937188``

Verdicts
~~~~~~~~

::

   SIGNOFF PASS aqm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lombok_aqm_narrow (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lombok_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ERROR goals        4 of 5 items passed, 0 s
           error width_um: this run measured no figure width_um; it has all_levels_cells, ...

Four of the five runs read SIGNOFF PASS with ``--release``. The narrower
top passed every check but one item of ``goals``: its locked limits bound a
figure ``width_um`` at 285.12 um, and sign-off measures the die's width as
``die_width_um`` (285.12 um in this run) and has no figure of that name.
The goal errs whatever the layout. A formula goal of the project's own
that names ``width_um`` is computed after the locked bound is judged, and
does not help. The item stands in ``signoff/pending`` with the measured
width. ``--release`` admits no pending item. A whole run of the narrower
top without it, made after release 1.0's run on the same layout
(``signoff run -j 7 signoff/lombok_aqm_narrow.toml --out
build/signoff/lombok_aqm_narrow.open``, 14:20 to 15:22 UTC), read::

   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN lombok_aqm_narrow (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

Each run's check lines were in ``runs/signoff_verdicts.rst`` at commit
``84146e3``. Every figure
in each run's ``report.json`` equals release 1.0's but for the bench's
simulation times (``rtl_simulation_s``), read by a short comparison of the
two runs' reports.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``aqm_bank``
     - ``aqm_decision`` (both)
     - ``lombok_aqm`` base
     - ``lombok_aqm`` narrower
   * - run time (min)
     - 43
     - 44 and 45
     - 74
     - 71
   * - setup at SS, functional (ps)
     - +56.1
     - +45.9
     - +58.8
     - +110.6
   * - hold at SS / FF (ps)
     - +28.2 / +5.9
     - +22.6 / +8.4
     - +24.5 / +8.4
     - +40.1 / +9.2
   * - clock skew / slew (ps)
     - 10.6 / 29.7
     - 33.6 / 38.9
     - 48.5 / 35.6
     - 45.7 / 33.9
   * - static drop, VDD / VSS
     - 0.35% / 0.34% (share 0.5%)
     - 0.26% / 0.21% (share 0.5%)
     - 1.27% / 1.17% (share 1.5%)
     - 1.26% / 1.17% (share 1.5%)
   * - power at TT on the workload (mW)
     - 34.67
     - 34.37
     - 177.45
     - 177.48
   * - placed cells of the level
     - 14,944
     - 24,178
     - 21,701
     - 21,270
   * - outline (um)
     - 61.344 x 116.64
     - 258.336 x 67.5
     - 324.00 x 206.28
     - 285.12 x 206.28
   * - mutants, all and control
     - 90%, 85%
     - 96.7%, 95%
     - 86.7%, 90%
     - 86.7%, 90%
   * - DRC, LVS, router
     - clean
     - clean
     - clean
     - clean

The tops' power and drop count each partition with its own run's power.
The DRC deck ran on a sample of each die's windows, as sign-off draws them
(36 of 84 in the bank, 37 of 182 in the decision unit, 122 of 609 in the
narrower top); markers in the rules that stock blocks break too are not
judged. The base top's worst setup path is bank 2's ``scan_out[0]`` into
its lockup latch, and both tops' worst hold is the register block's record
into a spine register's scan input. The narrower top's worst setup path
starts at ``req1_valid``.

The project's checks
~~~~~~~~~~~~~~~~~~~~

``make signoff-checks`` ran every project check on the base revision and
then on the narrower one. Only ``make check-handoff REVISION=narrow``
failed, on the narrower top's run above; every other check passed:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrower
   * - ``check-routed-aqm_bank``, ``check-routed-aqm_decision``
     - every rule met; utilization 53.4% and 51.6%
     - the same layouts, every rule met
   * - ``check-routed-lombok_aqm``
     - channels 11.88, 8.10 and 4.32 um; a third of every M7 period free
       over 26 whole periods; pins, keep-out and feeds met
     - the same channels; 23 whole periods; met
   * - ``check-four-state``
     - PASS on the RTL, synthesized and final netlists
     - PASS
   * - ``check-scan``
     - PASS: the partitions' chains and the top's 8 chains shift as traced
       (4,413 to 4,733 flops on ``clk``, 80 on ``pclk``)
     - PASS, the same lengths and inversions
   * - ``check-flat-timing``
     - PASS: func SS setup +45.9 ps, hold +22.7 ps; FF hold +7.8 ps;
       shift SS setup +1,008 ps
     - PASS: the same func figures; shift SS setup +1,004 ps
   * - ``check-slvt``
     - PASS: top 2.31%, block 2.08%
     - PASS: top 1.99%, block 2.01%
   * - model raise (part of ``make handoff``)
     - no table moved at SS or FF
     - one table moved at SS: setup from ``clk`` to a falling
       ``req0_valid``, written -138.81 ps, routed -133.14 ps, +5.67 ps;
       none at FF
   * - ``check-handoff``
     - PASS: digests, netlist, abstract, pin table; 948 arcs at each corner
       and point within 2 ps: SS worst -1.49 ps at 40 ps / 5 fF and +1.50 ps
       at 80 ps / 10 fF, FF worst +0.53 and +0.54 ps
     - FAIL on the top's run only; every other item passed, 948 arcs at
       each corner and point within 2 ps: SS worst +1.01 and +1.07 ps, FF
       worst +0.56 and +0.71 ps
   * - ``check-handoff-bad``
     - fails on the moved pin, the changed arc, the changed GDS and the
       moved DEF component, as it should
     - not run (base only)
   * - ``check-claims``
     - PASS: every claim held in all 11 top bench runs
     - not run (the same RTL)
   * - ``compare-revisions``
     -
     - PASS: 240 pins, 5 partition placements and the bank cell identical

The narrower hand-off check failed on::

   check-handoff: FAIL the sign-off run in build/signoff/lombok_aqm_narrow reads FAIL, not PASS

That is the width goal. The moved table is compared by the open timer at
both points: -133.14 against -133.14 ps at 40 ps / 5 fF, and -130.26
against -130.27 ps at 80 ps / 10 fF.

After the release run, commit ``fe28d2c`` made the bad-input case steepen one
more setup arc, from ``clk`` to a rising ``req1_valid``, by 0.25 ps for each
ps of data slew above 40 ps, which leaves the first point's figure as it
was. ``make check-handoff-bad`` was run at that commit on the release
databases, in a build copied from release 1.0's clean build with the views
and hand-off collected again: it failed that arc at the second point alone
(model -67.05 ps, routed -76.97 ps) and every other spoiled item as
before, and so passed. The release run's own ``check-handoff-bad`` had the
four earlier spoils only: the moved pin, the slowed arc, the changed GDS byte and the moved DEF component.

Release 1.0
-----------

Release 1.0 was made the same way from a clean clone of commit ``ca729f4``,
from 12:13:57 to 14:16:09 UTC, 122 minutes on 15 cores (layouts 9 minutes,
partitions 42, tops 60, checks 11). It built the same layouts and gave the
same five verdicts and figures as release 1.1, with run times of 36, 42,
40, 60 and 57 minutes. Its project checks passed as above but for
``make check-handoff REVISION=narrow``, which failed on two items::

   check-handoff: FAIL the sign-off run in build/signoff/lombok_aqm_narrow reads FAIL, not PASS
   check-handoff: FAIL arc SS setup clk -> req0_valid fall max: model -138.81 ps, routed -133.14 ps, -5.67 ps

The second was a difference between the narrower SS model, as the writer
wrote it, and the routed design on one arc. The worst path from a falling
``req0_valid`` runs into ``u_inflight0.count[4]`` through a chain of full
adders and, in the last one, from ``A`` through the carry output ``CON`` to
the sum output ``SN``. Both the router's timer and the open timer follow
that output-to-output arc (399.88 and 399.85 ps of arrival); with the arc
disabled the open timer gives 394.21 ps, which matches the model. The model
writer leaves the arc out (*Tools*, section Timing models). The base
model's worst ``req0_valid`` path ends at ``u_ingress0.u_skid.in_ready`` and
lay within 0.13 ps. Release 1.1 raises the model there. Release 1.0's
check compared one point of each table, at 40 ps and 5 fF.

Earlier attempts
----------------

An earlier attempt ran all five sign-off runs side by side,
and both tops failed. Their power and drop checks read the partitions'
reports about 45 minutes into the top's run, and the levels check keeps
what was read then; no partition run had ended at that point, so the base
top's power came out as its own 4.39 mW. ``make signoff`` now runs the
three partitions side by side and then both tops.

A first release 1.0 run, from a clean clone of commit
``68e79b6``, built the same layouts (the same DEF digests) and gave the
same five verdicts and the same figures as the run above. Its project
checks failed ``make check-handoff`` on both revisions::

   check-handoff: FAIL DEF kept by the sign-off run ed6b9f78eac2 differs from the
        build/lombok_aqm/final.def that sign-off read, 73cf03a1fd56

Sign-off keeps its own export of the DEF that it reads, and that export
lists a group's members in another order. Since the register block's
record has a placement region, both tops' DEFs hold a group, so the export
no longer equalled the build's DEF byte for byte. The check now compares
the build's DEF, from which the views are made, with the digest that
sign-off recorded, and the kept export with the build's DEF but for
comment lines and the order of group members. ``make check-handoff-bad``
also moves one component of a copy of the DEF and shows both comparisons
failing. That is the only change from ``68e79b6`` to ``ca729f4``, and the
release run was made again from a new clone.

