Top level: first routed database
================================

The top was taken from the floorplan to a routed database, its merged GDS
and its hand-off views on the partitions' routed views, with
``make final-lombok_aqm views-lombok_aqm`` at four threads. The scan chains,
the clock tree, both routing stages and the final database each ran
without a manual step. Three faults showed on the way and were fixed in
the flow. Sign-off then left three faults that belong to the constraints
and the configuration, and are listed at the end.

East strip under a placement blockage
-------------------------------------

The floorplan kept logic out of the base outline's east strip with a hard
placement blockage over it. The tap step had already put end caps and taps
in the strip's rows, so detailed placement refused the layout::

   [WARNING DPL-9532] 1809 of them are fixed and lie under a placement blockage
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The rows are now cut at the narrower core's east edge (282.96 um), before
taps are placed, so the strip holds only the grid. It keeps no cell that
the narrower revision would have to lose.

Clock slew on a detoured leaf
-----------------------------

A trial on views of the partitions' placed databases read 142.6 ps of
clock slew at TT on seven register clock pins, against the limit of 60 ps. All seven hung on one leaf
buffer of the register block's gated clock, whose seven sinks lay on both
sides of the corner where the middle channel meets the west strip. The
router took the leaf net round that crowded corner, for 239 um of wire
within a box of 30 um. With leaf clusters held to 12 um, the worst register
clock pin of the routed top reads 34 ps at TT, and sign-off's clock check
passes in both modes.

Scan enable without a tree
--------------------------

The constraints hold ``scan_en`` at 0 in the functional mode that the flow
repairs, so its net carried no edge and repair left it unbuffered. Sign-off
reads slew on it all the same::

   fail slew/func/SS: 109 pins over; worst u_apb_core.bridge_rdata[31]$_SDFF_PP0_/SE 0.3597 ns (at most 0.32)

Repair after placement and after global routing now sees ``scan_en`` free,
and global routing holds it at 0 again before it writes the next stage's
constraints. The net then got its buffer tree, and the electrical check
passes at every corner in both modes.

Results
-------

Figures are from sign-off's timing of the extracted layout, with the
partitions timed by their own Liberty views.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - scan enable tree
   * - setup, func at SS (ps)
     - -129.3 (78.2 without reset paths)
     - -116.6 (89.8 without reset paths)
   * - hold, func at SS / FF (ps)
     - 27.7 / 9.0
     - 31.0 / 8.8
   * - setup, shift at SS (ps)
     - 957.9
     - 957.8
   * - clock slew and port register skew
     - within the limits
     - within the limits
   * - slew over the limit (pins at SS)
     - 109
     - 0
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells (standard, fill and taps left out)
     - 22,650
     - 22,785

Global routing reported 36 gcell edges above the adjusted capacity, all
with free tracks, and no edge without one. Each run took about four
minutes from the floorplan to the views.

The layout check on the final DEF (``make check-routed-lombok_aqm``)
passes: channels of 11.88, 8.10 and 4.32 um, 64 of every 192 M7 tracks
free of the block's wires over 26 whole periods, M7 used for vertical runs
alone, and an M7 feed on every partition supply pin at most 12.3 um from
the next. The scan chains trace as planned: chains 0 and 1 hold 4,413 and
4,414 flops through the decision unit, chains 2 to 4 hold 4,733 through two
bank chains each, chains 5 and 6 hold 3,109 and 3,108, and chain 7 holds
the 80 ``pclk`` registers. Every scan flop of every level lies on a chain.

The first run's sign-off passed placement, routing, grid, LVS, clocks and
IR. The static drop read 0.43% on VDD and 0.51% on VSS, but at 4.4 mW,
because the partitions' own power did not enter it (their sign-off runs did
not exist yet). That figure is therefore an estimate well under the real
load, and the drop must be read again once the partitions' runs give their
power.

Open after these runs
---------------------

- The reset ports' input delays count from the registers' mean clock
  arrival, while their ``set_max_delay -ignore_clock_latency`` takes no
  latency on the capture side. The 0.50 ns of latency then lands on the
  launch side alone, and ``rst_n`` to ``dep_ready``, ``dec0_valid`` and
  ``dec1_valid`` miss by up to 117 ps on a path of 155 ps.
- The configuration gives no budget for the scan ports in functional mode
  (``sdc`` check), lists neither the lockup latches nor ``apb_paddr[1:0]``,
  which the design ignores, and has no typical view of either partition,
  without which the timing checks do not start.
- The partitions' ``scan_in`` pins are driven by the chains instead of the
  RTL's ties, so equivalence needs them held at 0 in functional mode.
- The crossing check fails on ``u_reset.core_ready``, which the reset
  clears asynchronously and which also gates the readies.
- The first run's DRC was stopped after 75 of its 139 windows, to free the
  cores for the second run.
