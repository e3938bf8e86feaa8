Top level: first routed database
================================

The top was taken from the floorplan to a routed database, its merged GDS
and its hand-off views on the partitions' routed views, with
``make final-lombok_aqm views-lombok_aqm`` at four threads. The scan chains,
the clock tree, both routing stages and the final database each ran
without a manual step. The faults that showed on the way were fixed in
the flow, over five runs. Sign-off then left faults that belong to the
constraints and the configuration, listed at the end.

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

Static drop at the partitions' centre lines
-------------------------------------------

Once the partitions' own runs gave their power (34.7 mW a bank, 34.4 mW
for the decision unit), the top's static drop read well over its share::

   fail drop/VDD: 1.9771 % (at most 1.3), 13.8 mV at u_bank1 (120.96, 136.437)
   fail drop/VSS: 2.7197 % (at most 1.3), 19 mV at u_decision (153.792, 36.153)

Sign-off draws a partition's whole current from its M6 supply pins on
the partition's vertical centre line. The grid had one VDD and one VSS M7
strap every 12.288 um, so at the decision unit's centre line the VSS
current ran 3.9 um along each M6 pin to the next VSS strap, and the single
strap at each line carried a whole partition's share. The same analysis,
run on the floorplan's grid alone with the partitions' power, gave the same
figures, and tried these grids:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - one M7 strap of each net a period, M9 1.6 um
     - 1.97%
     - 2.72%
   * - M9 5 um, VDD and VSS half a period apart
     - 1.61%
     - 2.47%
   * - and M8 2 um (breaks M8's wide-metal spacing)
     - 1.55%
     - 2.41%
   * - and M7 1.5 um
     - 1.38%
     - 2.11%
   * - three M7 straps of each net, 0.8 um, M9 5 um
     - 1.09%
     - 0.89%
   * - the same, kept 0.5 um from partition edges
     - 1.19%
     - 1.27%

The first layout with six straps a period left 96 router violations: M8
straps of 2 um need 1 um of spacing, and M7 straps on a partition's edge
brought vias to the top's M6 within 48 nm of the partition. M8 went back to
1.6 um, and the straps moved to tracks at least 0.5 um from every edge,
which costs the drop at bank 2, whose centre line lies in a reserved band.
Sign-off then read 1.18% on VDD and 1.25% on VSS, against 1.3%.

Strap widths and chain ends
---------------------------

The deck of that run flagged the new straps, which no stock block breaks::

   M7.W.2 : Max. horizontal width of M7 : 640nm     153 markers
   M9.W.5 : Max. width of M9 : 2000nm                71 markers

At 0.8 um the grid generator had also dropped the VSS strap on track 161
without a word, for want of spacing to its neighbour. The M7 straps are now
0.608 um, an odd multiple of the least width as M7.W.3 asks, on the same
six tracks, and all six are placed. M9 holds four 2 um straps a period,
VDD and VSS in turn, made by one pattern, because a second pattern of the
same net on M9 was dropped too. The same analysis reads 1.20% on VDD and
1.15% on VSS.

The four-state check of the final netlists read ``scan_out[0]`` and
``scan_out[1]`` unknown after reset. Those chains closed on reset data
registers of the decision return, which take the decision unit's unknown
data on the first edge after reset. Every chain now closes on a valid,
ready or credit bit with a reset, and the check passes on the final
netlists of all three levels. The margin on the drop is small, and it rests
on the assumed bump plan and on the partitions' figures; the bank's figure
entered as a stated value, because its own run judged an earlier stream of
the same layout.

Results
-------

Figures are from sign-off's timing of the extracted layout, with the
partitions timed by their own Liberty views, and from its static drop
with the partitions' own power (177 mW in all).

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - scan enable tree
     - partition feeds
     - strap widths
   * - setup, func at SS (ps)
     - -129.3 (78.2)
     - -116.6 (89.8)
     - -189.6 (28.0)
     - -208.0 (83.0)
   * - hold, func at SS / FF (ps)
     - 27.7 / 9.0
     - 31.0 / 8.8
     - 37.5 / 17.3
     - 22.9 / 15.2
   * - setup, shift at SS (ps)
     - 957.9
     - 957.8
     - 978.3
     - 971.8
   * - clock slew and port register skew
     - within the limits
     - within the limits
     - within the limits
     - within the limits
   * - slew over the limit (pins at SS)
     - 109
     - 0
     - 0
     - 0
   * - static drop VDD / VSS
     - not judged at full load
     - not judged at full load
     - 1.18% / 1.25%
     - 1.27% / 1.17%
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - cells (standard, fill and taps left out)
     - 22,650
     - 22,785
     - 24,087
     - 24,240

Setup in brackets leaves out the three paths from ``rst_n`` (see below).
Global routing reported 36 to 65 gcell edges above the adjusted capacity,
all with free tracks, and no edge without one. Each run took about four
minutes from the floorplan to the views. Hold repair added about 5,600
buffers to the top, half of them on scan paths into SI, at a margin of
25 ps that covers the difference between the flow's timing of both
corners in one session and sign-off's timing of one.

The layout check on the final DEF (``make check-routed-lombok_aqm``)
passes: channels of 11.88, 8.10 and 4.32 um, 64 of every 192 M7 tracks
free of the block's wires over 26 whole periods, M7 used for vertical runs
alone, and an M7 feed on every partition supply pin at most 7.4 um from
the next. The scan chains trace as planned: chains 0 and 1 hold 4,413 and
4,414 flops through the decision unit, chains 2 to 4 hold 4,733 through two
bank chains each, chains 5 and 6 hold 3,109 and 3,108, and chain 7 holds
the 80 ``pclk`` registers. Every scan flop of every level lies on a chain.

The first two runs' static drop left the partitions' power out, so it is
not compared. The four-state check and the scan shift pass on the last
run's netlists of all three levels.

Open after these runs
---------------------

- The reset ports' input delays count from the registers' mean clock
  arrival, while their ``set_max_delay -ignore_clock_latency`` takes no
  latency on the capture side. The 0.5 to 0.6 ns of latency then lands on
  the launch side alone, and ``rst_n`` to ``dep_ready``, ``dec0_valid`` and
  ``dec1_valid`` miss by up to 208 ps on a path of about 155 ps.
- The configuration gives no budget for the scan ports in functional mode
  (``sdc`` check), lists neither the lockup latches nor ``apb_paddr[1:0]``,
  which the design ignores, and has no typical view of either partition,
  without which the timing checks do not start. These runs read a copy of
  the configuration with the typical views, the latches and the partitions'
  ``scan_in`` pins held at 0 in functional mode, which equivalence needs
  because the chains now drive them instead of the RTL's ties.
- The crossing check fails on ``u_reset.core_ready``, which the reset
  clears asynchronously and which also gates the readies.
- The levels check needs each partition's own run on the GDS that the top
  merges; the bank's passing run judged an earlier stream of it.
- The first run's DRC was stopped after 75 of its 139 windows; the third
  run's showed the strap widths above.
