Partitions: first routed databases and sign-off
===============================================

Both partitions were built from their synthesized netlists to routed,
filled databases, merged GDS and hand-off views with
``make -j2 PNR_THREADS=3 final-aqm_bank final-aqm_decision`` (under four
minutes for both, side by side), at ``EVENT_QUEUE_DEPTH`` = 32. Each was
then signed off whole with ``signoff run signoff/LEVEL.toml --record``.
The bank passes. The decision unit passes every layout, timing and logic
check and, on a second run, the testbench checks, and misses only the
mutant score (see the end).

Results
-------

Slacks are sign-off's, on extracted parasitics, at SS (0.63 V, 100 C)
for setup and at SS and FF for hold, in the functional mode. Utilization
is the cell area, taps included, over the core less macros and halos, as
the floorplan check measures it on the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - aqm_bank
     - aqm_decision
   * - setup slack at SS
     - +56.1 ps
     - +45.9 ps
   * - hold slack at SS / FF
     - +28.2 / +5.9 ps
     - +22.6 / +8.4 ps
   * - setup slack in shift mode at SS
     - +4.73 ns
     - +4.65 ns
   * - clock latency at SS, skew
     - 211 ps, 10.6 ps
     - 272 ps, 33.6 ps
   * - port register skew, clock slew at TT
     - 4.0 ps, 29.7 ps
     - 18.3 ps, 39.0 ps
   * - global route overflow
     - 0
     - 0
   * - router violations, DRC rules broken
     - 0, 0
     - 0, 0
   * - utilization after routing (target)
     - 53.4% (54%)
     - 52.0% (52%)
   * - cell area
     - 2,793 um2
     - 4,457 um2
   * - static IR drop (share 0.7%)
     - 0.35%
     - 0.26%
   * - power on the workload
     - 34.7 mW
     - 34.4 mW
   * - sign-off verdict
     - SIGNOFF PASS, 27 checks
     - 26 passed; mutants failed (22 of 30)

The flow's own routed report agrees within 2 ps on setup and hold at SS
(bank +51.3 and +28.5 ps, decision unit +44.3 and +23.7 ps); at FF it
reads +7.5 and +9.6 ps, where sign-off reads +5.9 and +8.4 ps. The worst
hold path of the bank is an input port, ``mg_index[5]`` to
``mg_in_index[5]``, whose budget starts at the registers' mean arrival.
Hold repair aims at 10 ps at both corners, which leaves room for the 4 to
6 ps by which hold inside a partition reads worse in flat timing.

Stages of the final runs (the flow's own reports):

.. list-table::
   :header-rows: 1

   * - stage
     - bank setup SS
     - bank hold FF
     - decision setup SS
     - decision hold FF
   * - placed (ideal clock)
     - +99.1 ps
     - +1.5 ps
     - +59.1 ps
     - -11.7 ps
   * - clock tree and repair
     - +12.9 ps
     - +10.0 ps
     - +39.5 ps
     - +10.0 ps
   * - global route and repair
     - +44.3 ps
     - +10.7 ps
     - +33.3 ps
     - +11.0 ps
   * - routed, extracted
     - +51.3 ps
     - +7.5 ps
     - +44.3 ps
     - +9.6 ps

Hold repair took 1,860 buffers in the bank and 4,040 in the decision unit.
Most sit in front of the macros' input pins, whose typical-only hold
checks are derated for FF, and on the shift paths, which the flow times
with scan enable free.

What failed
-----------

The decision unit's run started a minute after the testbench gained a
check of the APB outputs during an APB reset, and before the top's fix
for it landed. Every run of the bench then stopped on::

   fail run/test=apb: BENCH FAIL, after: ERROR cycle 4506: apb_pready 1, apb_pslverr 0 while presetn is low

and the gate-level runs, on the synthesized netlist as on the final one,
on ``apb_pready 0, apb_pslverr 1 while presetn is low``. None of this
depends on the layout. Once the fix had landed, the same layout was run
again with ``--only bench,gatesim,coverage,mutants``: bench (13 of 13),
gatesim (20 of 20) and coverage pass, and mutants still fails::

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)

Most survivors sit in the lanes' result queues (``aqm_decision_fifo``:
a stuck read select, a stuck entry bit, a stuck enable of an entry's clock
gate) and in the clock gates' test enable. They ask for bench runs that
fill a lane's queue deep and read every entry back, and are the bench's
to answer. The decision unit is therefore not signed off, with this one
miss. The bank's run, which read the sources before the APB change,
passed all four checks.

What was not checked
--------------------

ASAP7's technology LEF has no antenna rules, so the antenna check has
nothing to judge, and no diodes were inserted. The kit has no density
rules or fill configuration either: fill here means filler cells in every
row. The macros have typical views only, so every path through them is an
estimate. The views for the top were written but are judged only at the
top, by its own sign-off and flat timing.
