Lombok-AQM integration
======================

Lombok-AQM is delivered to the chip as a hardened block, ``lombok_aqm``, with
four copies of the bank partition and one decision partition inside. The
chip places eight engines, one for each pair of ingress pipes. Each is a
rectangle with its signal pins on the west, north and south edges, its supply
pins on M9, and its east edge facing the packet buffer's descriptor manager.
The engine's ports and registers are specified in the Lombok-AQM interface,
and its floorplan and margins are derived in the Lombok-AQM plan.

Revisions
---------

The block comes in two revisions that differ only in width. The narrower
revision gives up a strip along the east edge for the grown descriptor
manager. You can place either in the chip without moving a wire that reaches
the west, north or south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - revision
     - outline
     - content and state
   * - base
     - 324.00 x 206.28 um
     - every partition and top cell west of 282.96 um, the eastern strip
       holding only the power grid; signed off in releases 1.0 to 1.2, and
       with the certain-drop ECO in release 1.3
   * - narrow
     - 285.12 x 206.28 um
     - the frozen bank layout reused, the top and the decision unit
       implemented again, every pin in its base position; signed off in
       release 1.2, and with the certain-drop ECO in release 1.3

The outlines come from the synthesized netlists (``flow/geometry.py``), and
the hand-off LEF gives the same figures. The bank in the narrower revision
is the base revision's bank layout, unchanged, and the decision unit keeps
its base position, pins and layout. ``make compare-revisions`` accepts the
narrower revision when every west, north and south pin matches the base's
and both merged layouts hold the same bank.

.. image:: ../runs/lombok_aqm_narrow.png
   :width: 400
   :alt: narrower revision, four banks over the decision unit, the top's logic in the west strip and channels

``runs/lombok_aqm.png`` shows the base revision at the same scale, with its
empty east strip. Both are drawn without the power grid, with the banks and
the decision unit in light blue, their SRAM macros in red and the top's
logic by function, and ``make picture`` redraws both from the routed
layouts.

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
       in a session with only that corner loaded, with any port arc that
       the writer left more than 2 ps optimistic raised to the routed
       design's timing (below)
   * - netlist
     - the routed Verilog netlist, with scan chains and clock gates
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

The Liberty models are written without a driving cell on the input ports, so
that you time the real driver at the chip level.

The model writer leaves out a path that runs through a cell from one output
to another, such as a full adder's carry output into its sum output, which
a timer follows. After the model is written, the router's timer therefore
times every port arc on the routed database, without the port budgets, at
40 ps slew on every input and 5 fF on every output, and each table whose
figure there is more than 2 ps optimistic is moved by the difference as a
whole: up for setup, hold and late delays, down for early ones. A comment
at the head of each model lists the tables moved, with both figures. In
the release 1.1 build it moved one table, the narrower revision's SS setup
arc from ``clk`` to a falling ``req0_valid``, by +5.67 ps, and nothing in
the base revision's models. A moved table keeps the writer's slopes.
``make check-model-arcs-bad``, part of CI, shows the raise on a small case
and its failure on bad measures. If a revision has not passed sign-off when
it is handed over, its views come from its best routed database, and the
README lists what is still open.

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
because they are the M9 straps over the whole block. You can check a copy
with ``sha256sum -c SHA256SUMS`` in the folder.

Checking the views
------------------

``make check-handoff`` shows that the views in ``build/handoff/base`` belong
to the database that sign-off passed (add ``REVISION=narrow`` for the
narrower outline). It needs the top's sign-off run and the views of the same
build, and it fails if either is missing.

The merged GDS must have the digest that the sign-off run recorded for the
GDS it read, and the build's DEF, from which the views were made, must have
the digest recorded for its DEF. Sign-off keeps its own export of that DEF,
which drops the header comment and lists a group's members in another order;
it must equal the build's DEF but for those. The netlist must equal, instance by instance and pin by pin, the
one that sign-off wrote from that DEF. The abstract's signal pins must equal
the DEF's pins by layer and shape, its size must equal the die, and the pin
table must equal the DEF's pins row by row.

Each port arc of the SS and FF timing models is compared with the routed
design's own timing at the same corner. The design is timed from the
signed-off netlist, the hand-off parasitics and the constraints that the
models were written with, by the open timer rather than the router that
wrote the models, at 40 ps slew on every input and 5 fF on every
output, and again at 80 ps and 10 fF. Setup and hold are compared for each
input and clock, and clock-to-output and input-to-output delays, early and
late, for each output. An arc must lie within 2 ps of the routed figure at
both points, and an arc found on one side only fails. Every arc's two
figures are in ``arcs_SS.csv`` and ``arcs_FF.csv`` in the check's folder,
and those at the second point in ``arcs_SS_2.csv`` and ``arcs_FF_2.csv``.

The check prints what it leaves out. The reset pins' setup arcs end under a
max-delay exception, so their difference is printed but not judged.
Clock-tree insertion, pulse-width and period arcs, supply pins beyond their
names, the parasitics' digest and the mode constraints are not compared.
Two points of each table are compared, so a wrong slope elsewhere in a
table, such as at the smallest slews or the largest loads, would pass. ``make check-handoff-bad`` spoils a copy of the views
and of the routed DEF, and shows that the check fails on each kind of
fault.

The writer leaves out output-to-output arcs inside a cell, such as a full
adder's carry to its sum, so the models are raised before the check reads
them. An arc's table is moved only where both the router's timer and the
open timer find it more than 2 ps optimistic, by the smaller of the two
differences, because the two timers differ by up to 3.1 ps on some of the
top's inputs. In release 2.1 the raise moved one arc, the setup from
``clk`` to a rising ``req1_valid`` in the narrower SS model, by +3.25 ps,
and in release 2.0 none. In release 1.1 to 1.3 the
raise moved one arc of the narrower SS model, the setup from ``clk`` to a
falling ``req0_valid``, by +5.67 ps, for a path through a chain of full
adders into ``u_inflight0.count[4]``, so take the views of release 1.1 or
later.

In release 2.1's run both revisions' views passed every comparison. The
base's 948 arcs at each corner and point lie within 1.37 ps of the routed
figures (the worst ``clk`` to ``dec1_valid`` at SS at the second point) and
the narrower's within 0.95 ps, and both tops' runs read PASS.

Checking the partitions' views
------------------------------

The top's layout and sign-off time the bank and the decision unit by the
partitions' own SS and FF models (``aqm_bank_slow.lib``,
``aqm_bank_fast.lib`` and the decision unit's pair). They are not part of
the hand-off and are written without a raise. ``make
check-partition-views`` compares them with the routed partitions by the
same code, at the same two points and within the same 2 ps as ``make
check-handoff``. It reads the base's bank and the decision unit of the
revision you choose, and with ``ECO=certain`` the ECO's decision unit. The
target reads the build as it stands and rebuilds nothing, so it fails if a
layout, its views or its sign-off run is missing.

Each partition's views must belong to the database they were written from.
The stamp written with them (``pnr/finish.done``, or ``eco.done`` for the
ECO) must list the abstract and both models with the digests of the files
in the views folder, and the DEF and GDS with those of the build's files.
The DEF must have the digest that the partition's sign-off run recorded,
and sign-off's export of it must equal it but for comment lines and the
order of group members. The views' netlist must equal the one that sign-off
wrote, and the views' SPEF must be the one that the models were written
with. The arcs are then timed from sign-off's netlist, that SPEF and
``views.sdc`` less its port budgets, and each arc's figures are in
``arcs_SS.csv`` and the like under ``partition_views/LEVEL`` in the check's
folder. Neither partition has a path from an input to an output, so the
arcs are setup, hold and clock-to-output.

The check prints what it leaves out: the clock-tree path, pulse-width and
period arcs, the typical model (checked by digest where the stamp lists
it), the abstract beyond its digest, and a build GDS that was streamed
again after the sign-off run, which is then tied to the run by its DEF
alone. ``make check-partition-views-bad`` gives a copy of the decision
unit's FF model the SS clock-to-output, which would hide hold misses at the
top, and slows one SS setup arc by 10 ps, and passes only if the check
fails on both and on the copies against the stamp.

Run at commit ``9740bb0`` on release 1.3's build, with ``ECO=certain``,
both revisions passed, and a working build gave the same figures for both
revisions with and without the ECO. The bank's 1,200 arcs and the decision
unit's 1,904 at each corner and point lie within 0.87 ps of the routed
figures, and none is more than 0.40 ps optimistic.

.. list-table::
   :header-rows: 1

   * - level
     - worst at SS
     - worst at FF
   * - bank
     - +0.79 ps, ``clk`` to ``mg_rdata[42]``
     - +0.26 ps, ``clk`` to ``mg_rdata[55]``
   * - decision unit, either revision
     - +0.87 ps, ``clk`` to ``ret_data[27]``
     - +0.54 ps, ``clk`` to ``cor3_valid`` (ECO +0.53 ps)

The figures are at 40 ps and 5 fF; the second point's are smaller. A
positive figure is a model later than the routed design. Against the
router's own timer, probes found a few setup arcs of these models up to
2.35 ps optimistic, a difference between the two timers (*Tools*, section
Timing models). Flat timing across the levels passes.

Pins
----

Signal pins sit on three edges, next to the logic that registers them. Both
revisions have the same 240 signal pins at the same positions. Every pin is
a shape 0.024 um wide that reaches 0.084 um into the block. The spans below
run along the edge from the block's south-west corner and are read from the
final DEFs of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - pins
     - edge
     - layer
     - count
     - span (um)
   * - ``dec0_data``, ``dec0_valid``
     - west
     - M4
     - 20
     - 3.360 to 50.136
   * - ``dec1_data``, ``dec1_valid``
     - west
     - M4
     - 20
     - 52.992 to 99.768
   * - ``req0_data``, ``req0_ready``, ``req0_valid``
     - west
     - M4
     - 35
     - 105.984 to 153.816
   * - ``req1_data``, ``req1_ready``, ``req1_valid``
     - west
     - M4
     - 35
     - 155.616 to 203.448
   * - ``dep_data``, ``dep_ready``, ``dep_valid``
     - south
     - M5
     - 27
     - 2.544 to 22.104
   * - ``pclk``, ``presetn``
     - north
     - M5
     - 2
     - 2.400 to 2.904
   * - ``apb_*``
     - north
     - M5
     - 81
     - 3.792 to 43.560
   * - ``clk``, ``rst_n``
     - north
     - M5
     - 2
     - 44.448 to 44.952
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - M5
     - 18
     - 45.792 to 55.080

No north or south pin lies east of 250.906 um from the west edge, which is
88% of the narrow outline. The furthest ends at 55.08 um. Pins are on M4 and
M5 only, because M7 pins would block tracks that the descriptor manager may
need near the edges.

East edge
---------

The east edge has no signal pin in either revision. In the base revision the
38.88 um east of the partitions (282.96 to 324.00 um) holds only the power
grid and no cell, so the narrower revision can give it up without moving
anything else. In the narrower revision the last bank ends
2.16 um from the east edge. ``make compare-revisions`` fails on any signal
pin on the east edge of either revision.

M7 reservation
--------------

A third of the M7 tracks over the whole block is kept free for the
descriptor manager's buses, which run north to south. The M7 tracks are
64 nm apart and start 0.016 um from the block's west edge. In every period
of 192 tracks (12.288 um), counted from the west edge, the first 64 tracks
(4.096 um) are reserved, and the block's own M7 wires and power straps lie
in the other 128. The LEF leaves the reserved tracks open, so your router
sees them as free. The same grid holds in both revisions, and the narrower
revision's reservation covers its whole width. M8 and M9 carry the block's
power only.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its supply pins are M9 straps
2 um wide over the whole core height, VDD and VSS in turn every 3.072 um.
The VDD straps are centred at 4.384 + 6.144 n um from the west edge and the
VSS straps at 7.456 + 6.144 n um, in both revisions. Under them an M8 mesh
and the M7 straps feed the partitions.

Power enters at the chip's bumps over the block. No bump plan was given, so
the block's IR analysis assumes one, written by ``flow/lombok_aqm/bumps.py``
into ``signoff/lombok_aqm.bumps.toml`` and
``signoff/lombok_aqm_narrow.bumps.toml``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bump plan
     - base
     - narrow
   * - pad, pitch
     - 20 um, 40 um
     - 20 um, 40 um
   * - pad centres
     - x = 20 to 300 um, y = 20 to 180 um
     - x = 20 to 260 um, y = 20 to 180 um
   * - bumps (VDD, VSS)
     - 40 (20, 20)
     - 35 (18, 17)

VDD and VSS alternate like a chessboard, with VDD at (20, 20) um, and a pad
whose edge would cross the block's edge is left out. Each pad joins every M9
strap of its net under it, and sign-off takes feed points on a 2 um grid
wherever pad and strap overlap. Your bumps must sit at these positions, or
the block's drop must be analysed again with yours.

The specification allows 2% of the supply in static IR drop per rail, shared
between the levels, measured from the bumps. The chip's drop up to the bumps
comes on top of that. The analysis takes 3 mW for each 128x64 macro and 5 mW
for each 64x256 macro at full load, and the logic's power from the sustained
workload.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - level
     - share
     - base, measured
     - narrow, measured
   * - each bank
     - 0.5%
     - 0.35%
     - the same layout as the base
   * - decision unit
     - 0.5%
     - 0.26%
     - 0.26%
   * - top, with the partitions' power
     - 1.5%
     - 1.27% on VDD, 1.17% on VSS
     - 1.26% on VDD, 1.17% on VSS

The measured figures are the ``ir`` checks of each level's whole sign-off
run in release 1.1 (the same as release 1.0), each against its share. The narrower top's drop is
taken with its own bump plan above.

Timing at the boundary
----------------------

The block is built to the external delays below. Your logic outside must meet
them, measured from the clock's mean arrival at the block's port registers,
with a ``BUFx2_ASAP7_75t_R`` driver on every input and 5 fF on every output.
A longer wire or a weaker driver at the chip level comes out of your side of
the budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports, ``func`` mode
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

In the ``shift`` mode both clocks run at 10 ns, and every data and scan port
has 4 ns in and out, on ``clk`` for the core ports and ``scan_in[6:0]`` and
``scan_out[6:0]``, and on ``pclk`` for the APB ports and ``scan_in[7]`` and
``scan_out[7]``.

``rst_n`` and ``presetn`` have no budget. They are timed from the clock's
source with a bound of one core period (1,176 ps) to the first register and
no hold or removal check, because each is released through a synchronizer.
In the ``func`` mode the scan ports are static and take the same bound.

Clocks and resets
-----------------

You provide both clocks from the chip's clock generation. The block has no
generated or divided clock and builds its own trees from its pins, and the
Liberty models carry the insertion delay, so you balance your clock to each
pin with that latency.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 16 24

   * - clock
     - pin
     - ``func``
     - ``shift``
     - insertion delay at SS
   * - ``clk``
     - north, 44.448 um
     - 1.176 ns (850 MHz)
     - 10 ns
     - 544 ps base, 607 ps narrower
   * - ``pclk``
     - north, 2.400 um
     - 10 ns (100 MHz)
     - 10 ns
     - in the Liberty model

``clk`` and ``pclk`` are asynchronous to each other. The ``clk`` figure is
sign-off's clock arrival at the top's registers at SS in each top's
release 1.1 run (the same as release 1.0), with a skew of 48.5 ps in the base and 45.7 ps in the
narrower top.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asynchronous, and the block synchronizes each inside, so you
can assert and release them at any time and in either order. A release takes
effect on the edges of that domain's clock, so the clock must run. A core
reset forces the readies and decision valids low at once, so the block takes
no transfer in the cycle in which you assert it. After ``rst_n`` rises the
block initializes for up to 256 ``clk`` cycles, with its readies low, and an
APB access in that time completes with ``apb_pslverr`` set. At power-up you
therefore hold both resets low until both clocks run, release them, and poll
``ID`` until a read completes without error. The effect of each reset alone
is given in the Lombok-AQM interface, section Resets.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
To shift, hold ``scan_en`` and ``test_mode`` at 1 and both resets at 1, and
run both clocks at 10 ns. With ``test_mode`` at 1 the reset synchronizers
are bypassed, and ``rst_n`` and ``presetn`` control the registers directly.
No chain mixes the two clocks, and a ``DLLx1`` lockup latch follows every
partition chain.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - chain
     - clock
     - contents
     - length, both revisions
   * - 0, 1
     - ``clk``
     - one decision unit chain each, and 743 top flops
     - 4,413 and 4,414
   * - 2, 3, 4
     - ``clk``
     - both chains of bank 0, 1 or 2, and one top flop
     - 4,733 each
   * - 5, 6
     - ``clk``
     - one chain of bank 3 each, and 743 or 742 top flops
     - 3,109 and 3,108
   * - 7
     - ``pclk``
     - the APB side's flops
     - 80

The lengths are those that ``make check-scan`` shifted through the final
netlists of each revision in the release 1.1 run (the same as release 1.0). The narrower top is
stitched to the same plan, and its chains shifted with the same lengths and
the same inversions.

The scan flip-flops of the kit (``SDFHx1``) have only an inverted output, so
the chains invert between some stages (chains 1, 6 and 7 end uninverted, the
others inverted). The chain order can be read from the netlist. The reset
synchronizers and the core-ready register stay off the chains, because they
have an asynchronous clear. The spare flip-flops are on no chain either
(section Spare cells). In functional operation, tie ``scan_en`` and
``test_mode`` to 0.

Spare cells
-----------

Every level holds spare cells for a fix made in metal and vias alone, in
groups spread over its rows so that every logic cell lies within 20 um of
a complete group (the plan's Spare cells section). A group's cells are
named ``spare_g<group>_<index>``, the index counting through the level's
mix in ``flow/common/spares.mk``, and its tie cell ``spare_g<group>_tie``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - level
     - groups
     - one group
   * - ``aqm_bank``
     - 16
     - 2 ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, 2 ``SDFHx1``
   * - ``aqm_decision``
     - 36
     - the bank's mix
   * - ``lombok_aqm``
     - 34
     - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, ``XOR2x2``, ``SDFHx1``

Every spare is RVT. Its inputs are tied low through a ``TIELOx1``: the
group's tie net for the gates, and a tie cell of its own next to each data,
scan and enable input of a flip-flop. Outputs are unconnected. A spare
flip-flop's clock pin is on a leaf of the functional clock tree, so a fix
that uses it changes no clock net. To use a spare, cut its input from the
tie's wire and route the new connections in metal. ``make check-spares``
lists the inventory and checks each level's final DEF and netlist.

What you provide
----------------

* ``clk`` at 850 MHz and ``pclk`` at 100 MHz, balanced to the pins with the
  insertion delay of the Liberty models, and both at 10 ns for shift.
* ``rst_n`` and ``presetn``, held low at power-up until both clocks run.
* ``scan_en`` and ``test_mode`` tied to 0 in functional operation, and the
  tester's scan connections on the north edge.
* Drivers and wires that meet the external delays above with a
  ``BUFx2_ASAP7_75t_R`` or stronger and a load of 5 fF or less.
* Supply bumps over the block at the positions above, or a new IR analysis
  with yours, and the chip's own drop up to the bumps.
* Layouts of the ``fakeregfile_128x64`` and ``fakeram7_64x256`` macros in
  your merge, or black boxes for them.
* The descriptor manager's routes over the block on the reserved M7 tracks
  only.

Estimates
---------

The kit gives both SRAM macros a typical timing view only and no layout.
Every timing figure on a path through a macro rests on a derate of that view
and is an estimate. The constraints apply 1.5225 late and 0.7125 early at
every corner, the corner scales of 1.45 and 0.75 times the 5% OCV. That covers the setup and
hold figures of the partitions and of flat timing across the levels. The
macros' power of 3 mW and
5 mW is the specification's estimate, so the IR figures above are estimates
too. The throughput and latency figures come from the bench on the RTL. The
port arcs of both revisions' models lie within 2 ps of the routed design's
timing at the two points the hand-off check reads, and only there; their
slopes elsewhere are the writer's.

Releases
--------

Every release is one commit, rebuilt and signed off from a clean clone by a
single make command (``runs/release.rst``). Take the views of release 1.1
or later, because release 1.0's narrower SS model is 5.67 ps optimistic on
one arc.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - release
     - commit
     - change
     - signed off
   * - 1.0
     - ``ca729f4``
     - first release of both revisions
     - the base, while the narrower top failed one item of its goals, a
       width figure that sign-off does not measure
   * - 1.1
     - ``84146e3``
     - the top's timing models raised where the writer leaves out a path,
       and compared at a second point; layouts and sign-off figures of
       release 1.0
     - the base, as in release 1.0
   * - 1.2
     - ``3951350``
     - only the narrower top's locked limits, which bound the die width
       that sign-off measures, ``die_width_um``, at 285.12 um
     - both revisions, five runs (``runs/signoff_verdicts_release12.rst``)
   * - 1.3
     - ``78e334b``
     - release 1.2 with the certain-drop ECO in the decision unit of both
       revisions (``runs/eco_certain.rst``)
     - both revisions, five runs (``runs/signoff_verdicts_release13.rst``)
   * - 2.0
     - ``ace10d3``
     - every level rebuilt with spare cells, the certain-base change in the
       RTL, the mended event lane and bridge, and the macros' derates with
       the OCV (``runs/release20_mends.rst``)
     - both revisions, five runs (``runs/signoff_verdicts_release20.rst``)
   * - 2.1
     - ``aaf5eb8``
     - release 2.0 with the APB bridge's core side waiting for the end of
       initialization after a core reset; both tops built again, the
       partitions' layouts unchanged (``runs/bridge_short_reset.rst``)
     - both revisions, five runs (``runs/signoff_verdicts.rst``)

In release 1.3 the RTL is the one frozen at commit ``3532689``, and the
ECO's changes to it stand in ``eco/certain.patch``, which make applies to
copies of the sources. Its release run signed off these five runs with
``--release``, none with an open item:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - run
     - verdict
     - open items
   * - ``aqm_bank``, both revisions
     - SIGNOFF PASS
     - none
   * - ``aqm_decision_eco``, ``aqm_decision_narrow_eco``
     - SIGNOFF PASS
     - none
   * - ``lombok_aqm_eco``, ``lombok_aqm_narrow_eco``
     - SIGNOFF PASS
     - none

The commits after release 1.3 change no input of its layouts until release
2.0's work begins. They add the sweep aging run to the ECO's bench, as an
extra bench of the ECO tops' configurations (``runs/eco_aging_bench.rst``),
and the partitions' view check, ``make check-partition-views``
(``runs/partition_views.rst``). Both were run on their own, not in a new
release run, and release 1.3's ``make signoff`` did not yet include the
view check.

Release 2.0 places spare cells at every level (section Spare cells), and
its RTL, last changed at ``f3542a0``, takes the certain-base change that
release 1.3 made as an ECO, so the layouts need no ECO. Its release run gave
SIGNOFF PASS in the five runs ``aqm_bank``, ``aqm_decision``,
``aqm_decision_narrow``, ``lombok_aqm`` and ``lombok_aqm_narrow``, none with
an open item, and passed every project check on both revisions
(``runs/release.rst``). Its top models are raised only where both the
router's timer and the open timer find them optimistic (section Checking
the views).

Release 2.1 mends a fault of the APB bridge: after a short core reset, the
core side could take a request that the ``pclk`` side raised from its
stale view of core ready, and perform it during initialization, although
the access then completed with ``apb_pslverr``. The core side now waits for
the end of initialization (design review R23). The change lies in the top.
Release 2.1's clean build gave the bank and the decision unit the layouts
of release 2.0, DEF and timing views byte for byte, so both revisions keep
the same bank, and both tops were built again from the mended RTL.

Open items of release 2.1
-------------------------

* Four of the top's 30 mutants survive (86.7%, above the bar), and two of
  the 20 in control logic (90%). The four (7, 10, 11 and 14) are release
  1.3's, whose reasons the top's run record gives
  (``runs/lombok_aqm_signoff.rst``); the claims behind three of them are
  assertions that ``make check-claims`` holds on every top bench run,
  outside sign-off's own count. Control survivor 98 holds pipe 1's skid
  spare register's clock enable in reset, which the claim that covers
  survivor 97 also covers. Control survivor 92 makes bank 2's event lane
  pass the turn on from a blocked pipe 1 or an idle pipe 0. The bench's
  storm (task ``storm_with_departures``) uses bank 3 alone, so it does not
  reach bank 2's copy of the turn logic, where survivor 92 lies. Other runs
  do reach it, but the mutant changes only the order between a bank's
  streams, which the interface leaves free. The claim checker
  ``aqm_claim_turn``, which ``make check-claims`` binds into every bank
  after the release commit, fails on survivor 92 in every bench run
  (``runs/turn_claim.rst``). Sign-off's count, whose bench leaves the
  claims out, still lists it.
* The top's models are raised where both timers find them more than 2 ps
  optimistic, and in release 2.1 one arc of the narrower SS model needed
  it. A raised table keeps
  the writer's slopes, and the hand-off check compares two points of each
  table, not the whole table. The partitions' models,
  which the top's sign-off reads, are not raised, and their own check is
  described in section Checking the partitions' views.
* The thinnest timing margins are the bank's FF hold, +1.8 ps in its own
  sign-off run, and the flat FF hold across the levels, +8.3 ps, inside the
  decision unit.
* Every timing figure on a path through an SRAM macro and every drop is an
  estimate (section Estimates).
* Sign-off's DRC deck runs on a sample of each die's windows (122 of 609 in
  the narrower top, for example). The rest were not run.

Rebuilding a release
--------------------

You rebuild a release from a clean clone of its commit, with an empty
``build/``, which can be a link to an empty folder on a larger disk. Every
release run was made that way, with an empty ``HOME`` and in one session,
on 15 cores::

   git clone <repository> lombok-1.3
   cd lombok-1.3
   git checkout --detach 78e334b
   make signoff SIGNOFF_FLAGS=--release

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - release
     - commit
     - command in the clone
     - release run
   * - 1.0
     - ``ca729f4``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 122 minutes
   * - 1.1
     - ``84146e3``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 156 minutes
   * - 1.2
     - ``3951350``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 154 minutes
   * - 1.3
     - ``78e334b``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 142 minutes
   * - 2.0
     - ``ace10d3``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 17 minutes of layouts and 93 of runs and checks, made in three
       steps (``runs/release.rst``)
   * - 2.1
     - ``aaf5eb8``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - 5 minutes of layouts and 92 of runs and checks, made in three
       steps (``runs/release.rst``)

Release 1.0's own README gives ``make signoff`` alone. Its Makefile passes
``SIGNOFF_FLAGS`` to every sign-off run, and its release run added
``--release`` as the later ones did, so that the release bars apply.

The command synthesizes every level, builds both revisions' layouts, runs
the partitions' whole sign-off runs side by side and then both tops',
whose power, drop and levels checks read the partitions' runs, and ends
with the project's own checks of each revision. Each check fails when one
of its inputs is missing. A failing run or check does not stop the later
ones, and make ends with the failure. With ``REVISION=narrow`` the checks
read the narrower decision unit and top, the base's bank and the shared
synthesized netlists, and ``make compare-revisions`` runs after them.

At release 1.3's commit the command also applies the ECO to both
revisions' decision units and replaces the decision unit in both tops'
merged GDS, and its five runs and the project's checks read the ECO
databases. That commit keeps the ECO's targets, which main no longer has:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - target at ``78e334b``
     - result
   * - ``make signoff-release12 SIGNOFF_FLAGS=--release``
     - release 1.2 again, the frozen design's five runs and the same checks
   * - ``make eco-aqm_decision``
     - the decision unit's ECO layout and views in ``build/eco/aqm_decision``
   * - ``make eco-top-gds``, ``make eco-top-views``
     - the top's merged GDS and its timing models with the ECO's decision
       unit, in ``build/eco/lombok_aqm``
   * - ``make handoff ECO=certain``
     - release 1.3's views in ``build/handoff/REVISION-eco``
   * - ``make check-handoff ECO=certain``
     - those views against the top's ECO run
   * - ``make handoff``, ``make check-handoff``
     - release 1.2's views in ``build/handoff/REVISION``, against its run

With ``REVISION=narrow`` the ECO's files are in ``build/narrow/eco``.
``ECO=certain`` points the hand-off and the project's checks at the ECO's
layouts, views and runs, and the record of the ECO
(``runs/eco_certain.rst``) lists what each target reads.

On main, ``make signoff SIGNOFF_FLAGS=--release`` runs the five runs
``aqm_bank``, ``aqm_decision``, ``aqm_decision_narrow``, ``lombok_aqm`` and
``lombok_aqm_narrow``, and the project's checks, ``make check-spares`` and
``make check-partition-views`` among them. ``make ci`` is the check of every
landing. It also runs every top bench run with the claim checkers of
``tb/aqm_claims.sv`` bound into the RTL (``make check-claims``), which
sign-off's own bench runs leave out because they may not reach inside the
design.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - folder
     - contents
   * - ``rtl/``, ``macros/``
     - SystemVerilog RTL, one module per file (``rtl/files.f``), and models of
       the two SRAM macros
   * - ``model/``, ``tb/``, ``tests/``
     - Python reference model, self-checking testbench, directed cases and
       the project's own check benches
   * - ``constraints/``
     - SDC of each level for the functional and shift modes
   * - ``flow/``
     - floorplan generator, layout settings and stage scripts of each level
   * - ``tools/``
     - everything that names an implementation tool: synthesis script, make
       includes, versions
   * - ``signoff/``
     - sign-off configuration of each level, the locked limits, and the
       open items when there are any
   * - ``scripts/``
     - the project's own checks: floorplan, channels and M7 reservation, scan
       shift, four-state outputs, flat timing, SLVT share, spare cells,
       hand-off and partition views, and the timing model raise
   * - ``doc/``, ``runs/``
     - documents, run records and pictures
   * - ``eco/`` at ``78e334b``
     - the certain-drop ECO: its patch, the script that finds the changed
       cones and the one that makes the edits on the routed database, and
       their make rules
