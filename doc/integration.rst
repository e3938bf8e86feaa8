Lombok-AQM integration
======================

Lombok-AQM is delivered to the chip as a hardened block, ``lombok_aqm``, with
four copies of the bank partition and one decision partition inside. The
chip places eight engines, one for each pair of ingress pipes. Each is a
rectangle with its signal pins on the west, north and south edges, its power
on M8 and M9, and its east edge facing the packet buffer's descriptor
manager. The engine's ports and registers are specified in the Lombok-AQM
interface, and its floorplan and margins are derived in the Lombok-AQM plan.

Revisions
---------

The block comes in two revisions that differ only in width. The narrower
revision gives up a strip along the east edge for the grown descriptor
manager. The base revision is signed off; the narrower one is built and
matches the base's pins and bank layout, and is not yet signed off. You can
place either in the chip without moving a wire that reaches the west, north
or south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - revision
     - outline
     - content
   * - base
     - 324.00 x 206.28 um
     - every partition and top cell west of 282.96 um, the eastern strip
       holding only the power grid and fill
   * - narrow
     - 285.12 x 206.28 um
     - the frozen bank GDS reused, the top and the decision unit implemented
       again, every pin in its base position

The outlines come from the synthesized netlists (``flow/geometry.py``),
and the hand-off LEF gives the same figures. In the narrow revision the RTL is the same, the four bank
copies come from the base revision's bank layout unchanged, and the decision
unit keeps its base position and pins. The revision is accepted when its pin
positions match the base's and its bank GDS is identical to the base's.

Views
-----

For each revision you receive the views below, all from one routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the merged layout of the block, partitions included. The kit's
       ``fakeregfile_128x64`` and ``fakeram7_64x256`` macros have no layout,
       so their 20 instances are empty cells of the macros' names, and your
       merge must supply them or keep them as black boxes.
   * - LEF
     - the block's abstract, with its pins, its obstructions on M1 to M7, and
       the reserved M7 tracks left open
   * - Liberty
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written
       in a session with only that corner loaded
   * - netlist
     - the routed Verilog netlist, with scan chains and clock gates
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The Liberty models are written without a driving cell on the input ports, so
that you time the real driver at the chip level. Every timing figure on a path through a
macro rests on a derate of the macros' typical view (1.45 at SS and 0.75 at
FF) and is an estimate, because the kit gives the macros no other corner.

If a revision has not passed sign-off when it is handed over, its views come
from its best routed database, and the README lists what is still open.

Hand-off files
--------------

``make handoff`` collects the views of the base revision in
``build/handoff/base``, and ``make handoff REVISION=narrow`` those of the
narrower revision in ``build/handoff/narrow``. The target rebuilds whatever
is out of date in that revision first, and then empties the folder, so it
never holds files of an earlier run.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``lombok_aqm.gds``
     - merged layout
   * - ``lombok_aqm.lef``
     - abstract
   * - ``lombok_aqm_slow.lib``
     - timing model at SS
   * - ``lombok_aqm_fast.lib``
     - timing model at FF
   * - ``lombok_aqm.v``
     - routed netlist
   * - ``lombok_aqm.spef``
     - parasitics of the routed netlist
   * - ``lombok_aqm.func.sdc``, ``lombok_aqm.shift.sdc``
     - constraints of each mode
   * - ``lombok_aqm.pins.csv``
     - pin placement table
   * - ``SHA256SUMS``
     - digest of every file above

The mode constraints are read on the final database with its clock trees
and parasitics and written out again. Each port budget therefore names the
register clock pin at the mean clock arrival that it counts from, and the
files need none of the project's scripts.

The pin table has one row for each signal pin shape, with the columns
``pin``, ``edge``, ``layer``, ``x``, ``y``, ``width`` and ``height``. The
position is the shape's lower left corner and the sizes are in um, from the
block's origin at its south-west corner. The supply pins are left out,
because they are the M9 straps over the whole block.

You can check a copy with ``sha256sum -c SHA256SUMS`` in the folder. The two
revisions' tops are compared by ``make compare-revisions``, which holds every
west, north and south pin to the same layer, shape and position in both,
keeps the east edge free of signal pins, and shows that both merged layouts
contain the same bank.

Pins
----

Signal pins sit on three edges, next to the logic that registers them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - pins
     - placement
   * - west
     - ``reqN_*`` in the northern half, ``decN_*`` in the southern half
     - on the horizontal layers M4 and M6
   * - south
     - ``dep_*``
     - at the western end, on M5
   * - north
     - APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``,
       ``test_mode``
     - in the western part, on M5
   * - east
     - none
     - faces the descriptor manager

No north or south pin lies east of 250.906 um from the west edge, which is
88% of the narrow outline; the furthest ends at 55.08 um. That keeps the eastern 12% of both edges clear in both
revisions. Every pin keeps its exact position between the two revisions, so
your routes to the block stay valid when you change revision.

Pins are on M4 to M6 only. M7 pins would block tracks that the descriptor
manager may need near the edges.

Timing at the boundary
----------------------

The block is built to the external delays below. Your logic outside must meet
them, measured from the clock's mean arrival at the block's port registers,
with the driver and load given.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - ports
     - external delay
     - clock
   * - ``reqN_valid``, ``reqN_data``
     - 530 ps in
     - ``clk``
   * - ``reqN_ready``
     - 530 ps out
     - ``clk``
   * - ``decN_valid``, ``decN_data``
     - 590 ps out
     - ``clk``
   * - ``dep_valid``, ``dep_data``
     - 640 ps in
     - ``clk``
   * - ``dep_ready``
     - 640 ps out
     - ``clk``
   * - ``apb_*``
     - 4 ns in and out
     - ``pclk``

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. A
longer wire or a weaker driver at the chip level comes out of your side of
the budget.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``pclk`` (100 MHz) enter on the north edge and are
asynchronous to each other. Both run at 10 ns in ``shift`` mode. The block
builds its own clock trees from these pins, and the Liberty models carry the
insertion delay, so you balance your clock to the block's ``clk`` pin with
that latency. The block has no generated or divided clock.

``rst_n`` and ``presetn`` are asynchronous and active low. You can assert and
release them at any time, because the block synchronizes each inside. A core
reset forces the readies and decision valids low at once, so the block takes
no transfer in the cycle in which you assert it. The effect of each reset
alone is given in the Lombok-AQM interface, section Resets.

Power
-----

The block's supplies are ``VDD`` and ``VSS``, on an M8 and M9 mesh over the
whole block. Power enters at the chip's bumps over the block, and the block's
IR analysis takes the bump positions as its sources. The mesh feeds the
partitions through M7 straps at a pitch of 16 um or less.

The specification allows 2% of the supply in static IR drop per rail, shared
between the levels. The block uses 1.3% at the top and 0.7% in each
partition, measured from the bumps, so the chip's drop up to the bumps comes
on top of that. The analysis assumes 3 mW for each 128x64 macro and 5 mW for
each 64x256 macro at full load, and the logic's power from the sustained
workload.

M7 reservation
--------------

A third of the M7 tracks over the whole block is kept free for the descriptor
manager's buses, which run north to south. The reservation repeats every
16 um from the block's west edge, the pitch of the power feeds. In each
period 84 consecutive tracks at 64 nm (5.38 um) are free, and the block's own
M7 wires and power straps lie in the other 166. The LEF leaves the reserved
tracks open, so your router sees them as free. The same grid holds in both
revisions, and the narrow revision's reservation covers its whole width.

M8 and M9 carry the block's power only.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chains 0 to 6 hold the ``clk`` registers and chain 7 the ``pclk`` registers,
so no chain mixes the two clocks. To shift, hold ``scan_en`` and
``test_mode`` at 1 and run both clocks at 10 ns. With ``test_mode`` at 1 the
reset synchronizers are bypassed, and ``rst_n`` and ``presetn`` control the
registers directly.

The scan flip-flops of the kit (``SDFHx1``) have only an inverted output, so
the chains invert between some stages. The chain order, inversions and
lengths can be read from the netlist. The reset synchronizers and the
core-ready register stay off the chains, because they have an asynchronous
clear.

In functional operation, tie ``scan_en`` and ``test_mode`` to 0.
