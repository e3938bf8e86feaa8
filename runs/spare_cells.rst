Spare cells
===========

Release 2.0 adds spare cells to every level of both revisions, placed by
the flow right after global placement (``flow/spare_cells.tcl``, the plan's
Spare cells section), and rolls the certain-base change into the RTL. This
record gives how the placement was brought to its present form, what the
spares cost against release 1.3, and what ``make check-spares`` measured.

First placement
---------------

The first script covered only the logic cells as global placement left
them. On the base top, ``check-spares``, run with the spare flop's flavour
edited in its mix (see Spare flops swapped), found the farthest logic cell
25.2 um from a complete group (``hold8497``, beside the register block's
record in the middle channel). Two causes showed in the DEFs:

- The group placed in the record's placement region, at x = 42.2 um in the
  middle channel, stood at x = 22.4 um after legalization, which moves
  every cell that is not in the region's group out of the region.
- Five cells that global placement had left over bank 0 were each given
  the slot nearest to them, which was the same one, so five groups stood
  on top of each other at (85.0, 194.8) um.

The script now samples every fourth row every 2 um as points to cover, in
addition to the logic cells, leaves cells over macros to those samples,
adds no slot twice, and puts a group that stands in a placement region into
the region's group. The top then holds one group in the record region, and
every level's farthest logic cell lies 16.2 to 16.8 um from a complete
group.

Spare flops swapped
-------------------

With LVT spares, ``check-spares`` found every spare flop as
``SDFHx1_ASAP7_75t_R``: the repair behind the clock tree swaps flavours for
slack and area, and a spare flop is not marked do-not-touch (the tree
builder refuses such a sink). The mix is now RVT throughout, the flavour
that repair leaves on most cells, and no spare changes master.

The tie nets and the decision unit's hold buffers
-------------------------------------------------

With the tie cells and their nets marked do-not-touch, the decision unit
routed at 55.1% utilization against 51 to 53% (``check-routed-aqm_decision``).
Its repair behind the clock tree resized far fewer cells and added far more
hold buffers than the same flow without spares, which was run with the hook
turned off (``make POST_GLOBAL_PLACE_TCL= final-aqm_decision`` in a second
checkout). Two variants of the hook, each run through the clock tree stage,
found the cause:

.. list-table::
   :header-rows: 1

   * - decision unit, clock tree stage
     - cells resized (flavour swaps)
     - hold endpoints
     - hold buffers
   * - no spares
     - 15,762 (13,714)
     - 2,015
     - 2,877
   * - spares, ties and tie nets do-not-touch
     - 2,439 (2,284)
     - 4,561
     - 4,500 (the repair's cap)
   * - spares, nothing do-not-touch
     - 15,358 (13,329)
     - 2,726
     - 3,905
   * - spares do-not-touch, ties and tie nets free
     - 16,655 (14,454)
     - 2,226
     - 3,107

With the tie cells and their nets marked, the repair skipped most of its
flavour swaps, so that the unit stayed fast and short of hold. Why a
marked tie net holds back the swaps across the whole unit was not found;
the runs above only show that it does. The last
variant is the flow. Its tie repair now gives each input of a spare flop,
which is not marked, a tie cell of its own next to the pin, and
``check-spares`` accepts a tie cell that drives spare inputs alone. Its bad
case ``tie_shared`` shows it failing on a spare input moved onto a tie net
that the design's own cells share.

The macros' clock buffers
-------------------------

A first whole run of the bank with the spares failed ``ir`` at 0.59% of
VDD and 0.53% of VSS against its share of 0.5% (release 1.3: 0.35% and
0.34%)::

   FAIL  ir           0 of 2 items passed, 1775 s
           fail drop/VDD: 0.59071 % (at most 0.5), 4.13 mV at clkbuf_macro_1 (48.33, 90.45)
           fail drop/VSS: 0.53271 % (at most 0.5), 3.73 mV at clkbuf_macro_1 (48.33, 90.18)

The worst point is the clock buffer of macro 2, at the end of a row beside
the macro's halo. After the tree is built, each macro's clock pins are
given a buffer of their own (``flow/macro_clocks.tcl``), a copy of the
nearest ungated leaf driver of the register tree. With the spare flops
among its sinks the tree came out with other leaves, and the copies in both
partitions were ``BUFx8`` where release 1.3 and the same flow without spares
had ``BUFx4``::

   release 1.3:  macro clocks: g_macro\[2\].u_sram.u_macro {wclk rclk} on clknet_macro_1, a BUFx4_ASAP7_75t_L fed from clknet_3_0__f_clk
   with spares:  macro clocks: g_macro\[2\].u_sram.u_macro {wclk rclk} on clknet_macro_1, a BUFx8_ASAP7_75t_L fed from clknet_4_6__f_clk

A macro's buffer drives one or two clock pins, so it is now always the
tree's smallest buffer, ``BUFx4`` (``MACRO_CLOCK_BUFFER``), whatever leaf it
is fed beside.

The bank's setup margin
-----------------------

The bank's setup slack at SS fell from +56.1 ps in release 1.3 to +30.9 ps.
The same flow at the same commit without the spares, run with the hook
turned off in a second checkout, gave +56.1 ps and +5.9 ps of hold at FF,
release 1.3's figures exactly, so the change comes from the spares and not
from the flow or the RTL. Release 1.3's worst paths ran from one macro's
read data into another macro's write data. With the spares the worst path
runs from macro 2's read data across the bank, 35 um west, into an adder
chain and the sweep step register ``u_maint_modify.sweep_step_q[6]``::

   Startpoint: g_macro[2].u_sram.u_macro
   Endpoint: u_maint_modify.sweep_step_q[6]$_DFF_P_
      0.6120 v g_macro[2].u_sram.u_macro/rdata_out[6] (fakeregfile_128x64)
      1.2958 v u_maint_modify.sweep_step_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      0.0309   slack (MET)

The adder chain sits at x = 14 to 18 um, y = 24 to 33 um, beside the
spare group at (13, 31) um. The group takes 3.8 um of two rows there, and
the 16 groups and their 32 flops change the placement and the clock tree
throughout, so the paths come out in another order. The margin is not
recovered in this release: the bank meets setup with 31 ps, and the
spares' places follow the grid that the reach asks for.

Release 2.0 against release 1.3
-------------------------------

The figures of release 2.0 come from its run at ``b20c5a7``
(``runs/release.rst``), those of release 1.3 from its own run. Spare cells
are counted without their tie cells: one ``TIELOx1`` per group, and one per
data, scan and enable input of each spare flop.

.. list-table::
   :header-rows: 1

   * - figure
     - ``aqm_bank``
     - ``aqm_decision`` (both)
     - ``lombok_aqm`` base
     - ``lombok_aqm`` narrower
   * - placed cells
     - 14,944 / 15,305
     - 24,178 / 24,923
     - 21,701 / 21,886
     - 21,270 / 21,243
   * - spare cells, groups
     - 0 / 192 in 16
     - 0 / 432 in 36
     - 0 / 264 in 33
     - 0 / 272 in 34
   * - spares as a share of placed cells
     - 1.25%
     - 1.73%
     - 1.21%
     - 1.28%
   * - utilization (routed)
     - 53.4% / 54.2%
     - 51.6% / 52.7%
     - (partitions only)
     - (partitions only)
   * - setup at SS (ps)
     - +56.1 / +30.9
     - +45.9 / +51.3
     - +58.8 / +98.0
     - +110.6 / +125.4
   * - hold at SS (ps)
     - +28.2 / +28.1
     - +22.6 / +26.3
     - +24.5 / +48.1
     - +40.1 / +30.0
   * - hold at FF (ps)
     - +5.9 / +8.8
     - +8.4 / +7.6
     - +8.4 / +19.6
     - +9.2 / +15.2
   * - static drop, VDD
     - 0.35% / 0.48%
     - 0.26% / 0.31%
     - 1.27% / 1.28%
     - 1.26% / 1.27%
   * - power at TT (mW)
     - 34.67 / 34.68
     - 34.37 / 34.65
     - 177.45 / 178.00
     - 177.48 / 177.94
   * - largest distance to a complete group
     - none / 16.4 um
     - none / 16.8 um
     - none / 16.2 um
     - none / 16.3 um

Each mix by type, from ``make check-spares`` in the same run:

.. list-table::
   :header-rows: 1

   * - master
     - ``aqm_bank``
     - ``aqm_decision``
     - ``lombok_aqm`` base
     - ``lombok_aqm`` narrower
   * - ``INVx1``
     - 32
     - 72
     - 33
     - 34
   * - ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2``, each
     - 16
     - 36
     - 33
     - 34
   * - ``AOI22x1``, ``OAI22x1``, each
     - 16
     - 36
     - 0
     - 0
   * - ``SDFHx1``
     - 32
     - 72
     - 33
     - 34

Margins that fell by more than 5 ps against release 1.3 are the bank's
setup (section The bank's setup margin) and the narrower top's hold at SS,
from +40.1 to +30.0 ps. That path runs from the departure input
``dep_data[22]`` into the departure skid register, whose gated clock
arrives 75 ps after the registers' mean arrival that the input budget
counts from. The spare flops among the sinks gave the top another tree,
and this leaf lies later in it than before. Hold at FF, the binding corner,
rose at the top and stayed within 1 ps in the decision unit.

What was not checked
--------------------

The spares' usefulness for a fix is not shown by a fix here: no metal-only
ECO has used one yet. ``check-spares`` measures distances from cell centres
to group members, not routed lengths. The partitions' flow without spares
was run only to compare timing, and only through sign-off's ``slack``.
