Lombok-AQM plan
===============

Lombok-AQM is the latency-based VOQ admission engine of the switch chip's
deep-buffer datapath. The chip carries eight engines, one for each pair of
ingress pipes. Each engine keeps admission state for 2,048 VOQs, takes two
enqueue requests and one departure in every cycle, and returns a tagged
accept, mark or drop decision to each pipe. It predicts a packet's queueing
delay as the VOQ's byte depth divided by its measured departure rate and
compares a profile's drop and mark probabilities at that delay with
pseudo-random numbers.

The engine is built in ASAP7 at 850 MHz as a top level, ``lombok_aqm``, with
two kinds of hardened partition. It is signed off in a full outline first and
then released in a narrower one. Everything that you see at its ports and
registers, including the arithmetic of every update, is specified in the
Lombok-AQM interface. This plan covers how the engine is built, clocked and
laid out, and derives its sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - core clock ``clk``
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, with 5% OCV
   * - hold
     - at SS and at FF (0.77 V, 0 C)
   * - clock uncertainty
     - 35 ps setup, 8 ps hold
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` at 100 MHz
   * - throughput
     - two decisions and one departure per cycle, VOQs spread evenly (both
       pipes and the departures take the four banks in turn, each in a
       different bank in every cycle)
   * - request-to-decision latency
     - at most 28 cycles, uncontended
   * - utilization
     - 54% in the banks, 52% in the decision unit
   * - channels between partitions
     - at most 12 um wide
   * - static IR drop
     - at most 2% of the supply per rail, all levels together
   * - SLVT cells
     - at most 25% of the cells
   * - outline
     - about 1.6:1, wide east to west

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 48 20

   * - module
     - instances
     - contents
     - cells, planned
   * - ``lombok_aqm``
     - 1
     - ingress and departure steering with credits, the event bus, the
       spine stages, the decision return, the APB bridge and register
       block, reset synchronizers
     - 12,000
   * - ``aqm_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - three event queues, the correction queue, the event and maintenance
       issue lanes, the sweep, the divider, four ``fakeregfile_128x64``
     - 19,000 each
   * - ``aqm_decision``
     - 1 (``u_decision``)
     - four decision lanes, each with a ``fakeram7_64x256`` profile replica,
       the profile staging row
     - 21,000

That is 52,000 unique and 109,000 placed cells, with 20 macros. The bank is
instantiated four times with no parameter override, so nothing inside it
depends on which bank it is. The widths and sizes of every unit are set once
in ``aqm_pkg``.

Function
--------

Bank b holds the VOQs whose ``voq[1:0]`` equals b. Within the bank, the local
index is ``voq[10:2]``, the macro is ``local[1:0] ^ local[3:2]`` and the word
is ``local[8:2]``. The exclusive OR spreads strided sets of VOQs over the
four macros. Each macro holds the whole 64-bit record of 128 VOQs
(``{depth[21:0], acc[13:0], rate[21:0], profile[5:0]}``), so two events on
different VOQs can use two macros in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 46

   * - event
     - source
     - lane
     - update
   * - enqueue
     - pipe 0 or 1
     - event
     - add the length to the depth, then divide
   * - departure
     - egress
     - event
     - subtract the length, add 64-byte units to the accumulator
   * - correction
     - decision lane
     - maintenance
     - subtract the length
   * - sweep
     - sweep timer
     - maintenance
     - fold the accumulator into the averaged rate, clear it
   * - management
     - register block
     - maintenance
     - read the record, or write the profile index
   * - initialization
     - reset
     - maintenance
     - write zero

Two issue lanes are needed, because at the specified load a bank sees more
than one event per cycle. When two requests and one departure of equal size
arrive in every cycle, half of the requests must be dropped in steady state.
Each bank then sees 0.5 enqueues and 0.25 departures per cycle on its event
lane, and 0.25 corrections per cycle plus sweeps on its maintenance lane.

The event lane takes its three event queues in round robin. A queue whose
head is offered but can't issue, for want of a result credit or because its
macro is closed to events, keeps its turn until it issues, while the others
use the cycles that it can't. Credits and closed macros come back one at a
time, so a turn that moved on could otherwise fall in a cycle without one
every time, and one pipe could starve. The maintenance
lane takes initialization first, then corrections, management and sweeps. A
sweep that has waited longer than one sweep interval is promoted above
management. Both lanes issue in the same cycle when they use different
macros. When they need the same macro the maintenance lane waits, with two
exceptions:

* A maintenance source (corrections, management or sweeps) whose request has
  waited ``MAINT_WAIT_LIMIT`` (8) cycles goes ahead of the other maintenance
  work, and its macro is closed to the event lane. Without this, traffic to
  one congested VOQ starves corrections, sweeps and record reads in its
  macro.
* In the cycle after a sweep issues, neither lane issues to that sweep's
  macro, because the sweep writes one cycle late and the macro has one write
  port. This also holds an event on the swept VOQ back by one cycle.

A bank holds a credit for every result between itself and its decision lane
(``RESULT_CREDITS``, 24). The event lane issues an enqueue only while it holds
a free credit. The credit returns when the lane keeps the packet or drops it
on overflow, or when the bank writes the packet's correction. The correction
queue has one entry for each credit, so a correction is never refused.

Lane N of the decision unit serves bank N. It reads the row of its own
profile replica that the result's profile index selects, chooses the drop
and mark segments, interpolates both probabilities and compares them with its
own LFSR. A profile commit writes the staging row into all four replicas in
one cycle and stalls every lane for that cycle.

The top steers each request by ``voq[1:0]`` and sends it only while it holds a
credit for the target bank's queue and its pipe has fewer than 32 requests in
flight. The three event streams travel east on a broadcast bus of three
payloads (31, 31 and 23 bits), each with a valid bit for every bank, 97 wires
in all. Decisions from the four lanes enter two return queues, one for each
pipe, which take up to four decisions per cycle and deliver one. The register
block sits in the core domain behind the APB bridge and reaches the banks
through management events, so every record access is ordered with traffic.

Pipeline and latency
--------------------

Each bank lane has three stages. Issue picks one event and registers its
macro, word and forwarding matches. Read presents the word to the macro's
read port. Modify takes the read data, or the newer copy of the record from
either lane's modify stage in the cycle before, applies the update and writes
the record back. The depth add behind this forwarding multiplexer is the
bank's critical path and must close in one cycle. The sweep's average takes a
second modify cycle.

The divider computes the delay as a 12-bit quotient, two quotient bits per
stage, in six registered stages. Its result goes to the decision lane under
result credits.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycles
   * - ingress register and steering
     - 2
   * - event bus to the bank
     - 1
   * - bank queue, bypassed when empty
     - 0
   * - issue, read, modify
     - 3
   * - divider
     - 6
   * - result register and spine stage
     - 2
   * - lane input and profile read
     - 2
   * - segment select
     - 1
   * - interpolation
     - 2
   * - verdict
     - 1
   * - return queue and output register
     - 2
   * - total
     - 22

Each row counts the registers of its stage. The uncontended latency, counted
as the interface counts it, is 22 cycles, or 23 when the request's macro has
just been swept, against the specification's 28. The six spare
cycles are kept for timing repair on the spine or the divider.

The in-flight limit follows from the latency. At one request per cycle and 22
cycles of latency, a pipe has 22 requests in flight, so ``INFLIGHT_MAX`` of 32
leaves 10 cycles of queueing before its ready falls. The return queues hold 32
entries each, so the decision return never stalls.

The result credits cover the loop from a bank's issue through the divider,
the spine, the lane and back, about 20 cycles for a kept packet and a few more
for a dropped one, whose credit returns only when its correction is written.
With 24 credits a bank can issue about one enqueue per cycle around that loop,
twice the 0.5 per cycle that it needs.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 18 32

   * - macro
     - count
     - ports
     - footprint
     - wrapper
   * - ``fakeregfile_128x64``
     - 16
     - 1R1W
     - 8.36 x 33.6 um
     - ``aqm_sram_128x64``, four in each bank
   * - ``fakeram7_64x256``
     - 4
     - single port
     - 33.25 x 46.8 um
     - ``aqm_sram_64x256``, one in each decision lane

Both macros give registered read data 218 ps after the clock at the typical
corner, and have all their pins on the M4 west edge. Both clocks of the 128x64
macro take ``clk``. The kit gives them a typical timing view only and no GDS,
so they are black boxes in the merged layout. The kit's behavioural models do
not match the LEF pins, so the project writes its own models in ``macros/``.

Sign-off asks for a derate of at least 10% on an instance that has only a
typical view. The kit's own cells are about 1.45 times slower at SS than at
TT and about 0.75 times as slow at FF. The flip-flop's clock-to-output (52 ps
at SS, 37 ps at TT and 28 ps at FF) gives 1.41 and 0.76, so these scales keep
about 3% late and 1% early above the cells. A 10% derate would leave the
macro read about 75 ps faster at SS than the logic around it. The timer takes
a library cell's derate in place of the design's 5% OCV, not on top of it,
so the constraints derate the macros' arcs at every corner by the corner
scale times the OCV: 1.45 x 1.05 = 1.5225 late and 0.75 x 0.95 = 0.7125
early. That gives a read of about 332 ps at SS. Every timing figure on a path
through a macro rests on this derate and is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.176 ns
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis,
and in ``shift`` both are held at 1. Every clock has 35 ps of setup and 8 ps
of hold uncertainty and 5% OCV derates. The partitions see only ``clk``,
because every register that APB writes lives in the core domain. The only
crossings are the APB bridge's request and acknowledge, the core-ready level
and the resets, and each passes a two-flop synchronizer (``aqm_sync``).

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-stage synchronizer in the
top (``aqm_reset_sync``). The core synchronizer feeds one more top register,
which drives the ``rst_n`` pin of every partition. Each partition captures its
pin in one register and uses that as the synchronous reset of everything
inside. The top's own core registers take the reset through a register of
the same depth, so every level enters and leaves reset on the same edge and a
pulse shorter than one clock cannot release the top while a partition still
runs. Every other register has a synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous one. In ``test_mode`` the synchronizers are
bypassed so that the reset pins control the registers directly.

The core-ready level is a top register, cleared asynchronously by ``rst_n``
and set when every bank and the decision unit report that initialization has
finished. The request readies, ``dep_ready`` and both decision valids are
gated by it, so they fall as soon as ``rst_n`` falls and stay low through
initialization even for a pulse shorter than one clock. It reaches the
``pclk`` side of the APB bridge through its own synchronizer.

The bridge uses a four-phase request and acknowledge handshake. The ``pclk``
side holds the address, write flag and write data stable while its request is
high, and the core side holds read data and error while its acknowledge is
high. None of these registers takes a reset, because the other side can still
sample them for two of its clock edges after a reset clears the request or
acknowledge. The ``pclk`` side raises a new request only when the synchronized
acknowledge is low. The core side completes an access whose request has
fallen early, discards its result without acknowledging it, and only then
takes a new request. After its own reset, it takes no request until the
engine has finished initializing, which a core-domain flag set on the same
edge as the core-ready level and cleared by the synchronized reset tells it,
and it has seen the request low once. The ``pclk`` side decides from the synchronized core-ready
level, which is two ``pclk`` edges old, so after a short core reset it can
still raise a request that reaches a core side already released. That
request waits there, and the ``pclk`` side refuses the access with
``apb_pslverr`` once the level shows the core not ready, which it does for
the whole initialization. A reset of either side therefore can neither
repeat an access nor complete one with another's result, and no access is
performed while the engine initializes.

Scan and clock gating
---------------------

Every register is on a scan chain except the reset synchronizers' flip-flops
and the core-ready register, which have an asynchronous clear, and the first
stage of each synchronizer. The flow swaps flip-flops for ``SDFHx1`` scan
flip-flops after the floorplan and stitches the chains by location after the
first global placement. Each partition declares ``scan_in[1:0]`` and
``scan_out[1:0]`` in its RTL, with the outputs tied low until stitching.

The top has eight chains. Chains 0 to 6 take the ``clk`` registers, each made
of partition chains and top registers joined so that the lengths match, and
chain 7 takes the ``pclk`` registers. No chain mixes the two clocks. A chain
that leaves a partition passes a ``DLLx1`` lockup latch. With ``F`` scan
flip-flops on ``clk``, a shift takes about ``F / 7`` cycles of 10 ns.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``aqm_clock_gate``,
with the test enable on ``scan_en``. Every register group of 16 bits or more
that shares one load enable sits behind one gate, which covers the event and
correction queue entries, the return queue entries, the staging row and the
management and record registers.

Spare cells
-----------

Every level carries spare cells, so that a functional fix found after the
masks are cut can be made by changing metal and vias alone. The spares sit
in groups, each a complete set of the level's spare types with one tie cell,
spread over every row where the level places logic.

Mix
^^^

The mix follows the logic that a fix would most likely touch. Inverters and
a buffer fix polarity and drive, ``NAND2`` and ``NOR2`` build any small
function, and the ``AOI21``, ``OAI21``, ``AOI22`` and ``OAI22`` gates take
the AND-OR terms that make up most of every netlist (``AO32``, ``OA332`` and
``AO221`` in synthesis). The ``XOR2`` serves the LFSR taps, comparators and
the adders' carry terms. A fix that must add a register stage takes a spare
``SDFHx1``, the design's own flip-flop. Drive strengths are the ones that
synthesis uses for these functions (x1, and x2 for the buffer and the XOR),
and every spare is RVT, the flavour that repair leaves on most cells. An
LVT spare flop would be swapped to RVT by the repair behind the clock tree,
which may not leave it untouched.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - level
     - one group
     - width on two rows
   * - ``aqm_bank``, ``aqm_decision``
     - 2 ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, 2 ``SDFHx1``
     - 3.83 um
   * - ``lombok_aqm``
     - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, ``XOR2x2``, ``SDFHx1``
     - 2.38 um

The partitions carry a second inverter and flip-flop and the wider
AND-OR gates, because their fixes fall mostly in pipelines and datapaths.
The top's logic lies thin over the west strip and both channels, so its
groups are smaller and more of them are needed for the same reach.

Placement
^^^^^^^^^

The flow places the groups right after global placement
(``flow/spare_cells.tcl``), so that the later stages legalize them, build
the clock tree over them and route around them like any other cell. A
logic cell that a fix changes must reach a complete group within 20 um
(``SPARE_REACH_UM``), measured from the cell to the farthest member of the
group. With a group of half width ``w`` and an allowance ``a`` of 3 um for
the cells that legalization, the tree and repair later move or add, every
point of a row must lie within::

   r = 20 - w - a

of a group's centre. A hexagonal grid covers the plane at that distance
with the fewest points, at a pitch of ``sqrt(3) * r`` along a line and
``1.5 * r`` between lines, every other line offset by half a pitch. This
gives 15.1 um in the partitions and 15.8 um at the top, about one group to
every 600 um2 of rows.

The script finds the rows, the macros with their halos and the placement
regions by query. Each grid point moves to the nearest pair of rows that
holds a whole group clear of macros. A point is kept only if it reaches a
logic cell or a row sample, taken every 2 um along every fourth row, so
that rows which are empty at global placement but may take a repair buffer
later are covered too. Any sample or cell that no kept point reaches gets
a group of its own, and groups whose every cell another group reaches are
then dropped. A group that stands in a placement region joins the region's
group, since legalization moves every other cell out of it. At the top,
this puts one group into the register block's record region.

Connections
^^^^^^^^^^^

Each group has one ``TIELOx1`` whose output net ties every input of the
group's spares, so that a spare input is freed by cutting its wire and
reconnected in metal, and no input is tied to a rail. Spare outputs are
left unconnected. The combinational spares are marked do-not-touch, so
repair neither removes nor resizes them. The spare flip-flops are not
marked, because the clock tree builder refuses a sink that it may not
touch, and repair leaves a flip-flop with no load in place. Its tie repair
gives each of their data, scan and enable inputs a tie cell of its own,
next to the pin, which serves a metal fix as well. The tie cells and their
nets stay unmarked too: a tie net under do-not-touch kept the repair behind
the clock tree from its flavour swaps across the whole decision unit and
doubled its hold buffers (the spare cells record in ``runs/``).

A spare flip-flop's clock pin joins the level's functional clock ``clk``
before the tree is built, so the tree treats it as one more sink and gives
it a leaf. A fix that uses it changes only its data input and output, never
a clock net. Its scan input and scan enable are tied like its data input,
and it is left off the scan chains. The chains are stitched and balanced
before the spares exist, and a spare on a chain would put its output on the
scan path, so that a fix using it would have to break the chain and change
the test program. A spare flip-flop therefore shifts nothing, and a fix that
adds a register gives up scan on it.

``make check-spares`` checks each level's final DEF and netlist: the
inventory by type, every group complete, the largest distance from a logic
cell to a complete group, every input tied and every output unloaded, and
the spare flip-flops on the clock tree and off the chains.

Sizes and margins
-----------------

The figures in this section that rest on the first synthesis are planned
values, marked as such. The floorplan script computes the sizes from the same
formulas with the measured cell area, and the measured values are recorded
with the runs.

Event queue depth
^^^^^^^^^^^^^^^^^

``EVENT_QUEUE_DEPTH`` is the design's sizing parameter. Sustained rate holds
at any depth that covers the credit loop from the top's counter through the
event bus, the bank's input register and queue, and the credit pulse back to
the counter, about 6 cycles. The accepted range of 8 to 32 covers it, and
burst tolerance grows with depth. The bank's cell count grows about linearly
with depth::

   N_bank(D) = N_fixed + D * n_entry

where ``n_entry`` is the cells of one entry in each of the three queues (85
bits with their write enables and read multiplexers, about 210 cells,
planned). The first synthesis is run at two depths to measure ``n_entry`` and
``N_fixed``, and ``D`` is then set within 8 to 32 so that ``N_bank`` comes
nearest 19,000. The planned depth is 16.

The first synthesis measured ``n_entry`` at about 139 cells and ``N_fixed``
at about 7,030 cells, so no accepted depth reaches 19,000 and ``D`` is set to
32, which gives 11,474 cells (the cell counts record in ``runs/``). From the
measured cell areas, the geometry script gives a block of 324.00 by 206.28
um (285.12 um wide in the narrower revision), a bank of 61.344 by 116.64 um
and a decision unit of 258.336 by 67.5 um. Those measured values replace the
planned ones below.

Each level's sign-off holds its die area to the measured outline, so that a
level cannot grow without a change to its locked limits. The narrower top
also has its own limits, with a width goal.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - level
     - measured outline
     - sign-off goal
   * - ``aqm_bank``
     - 61.344 x 116.64 um
     - area at most 7,156 um2
   * - ``aqm_decision``
     - 258.336 x 67.5 um
     - area at most 17,438 um2
   * - ``lombok_aqm``, base
     - 324.00 x 206.28 um
     - area at most 66,835 um2
   * - ``lombok_aqm``, narrower
     - 285.12 x 206.28 um
     - width at most 285.12 um, area at most 58,815 um2

Each area goal is the outline's area rounded up to the next whole um2.

Partition areas
^^^^^^^^^^^^^^^

Utilization is the standard-cell area, taps included and fill and decap
excluded, over the partition's core area less its macros and their halos, on
the final routed database. It is held to 54% in the banks and 52% in the
decision unit, each within one point, in both revisions. The floorplan is
sized before placement, so the synthesized area is grown by what the flow
adds later::

   A_cells = (A_synth + A_scan) * (1 + g) + A_taps
   A_core  = A_cells / u + A_macros
   A_die   = (W_core + 2m) * (H_core + 2m)

``A_synth`` is the synthesized cell area, ``A_scan`` the area that swapping
every flip-flop for its scan twin adds, ``g`` the allowance of 15% for the
clock tree, buffering and timing repair, and ``u`` the utilization target.
``A_macros`` is the area of the macros with their halos, and ``m`` the core
margin of 1.08 um.

In a bank, the four 128x64 macros stand in two columns of two, against the
partition's west and east core edges with the pipeline between them. The
western column is mirrored so that the M4 pins of both columns face the
logic, and no macro is rotated. Each column has a halo of 2.16 um on its
inner side and 1.08 um above and below, so it blocks ``(8.36 + 2.16)`` by
``(34.56 + 33.6 + 2.16)`` um, the lower macro's height being rounded up to
the 2.16 um macro grid. In the decision unit, each lane's 64x256 macro sits at
the lane's east end with its pins facing the lane's logic, and blocks
``(33.25 + 8.64)`` by ``48.96`` um with its halos. The halos leave room for
the hold buffers that the macro pins need.

The grown cell area is planned at 0.125 um2 per cell, from a logic mix with
about one sixth scan flip-flops (``SDFHx1``, 0.36 um2) and the rest small
gates (0.04 to 0.13 um2). It is replaced by the measured synthesized area
after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - bank
     - decision unit
   * - cells, planned
     - 19,000
     - 21,000
   * - ``A_cells``, planned
     - 2,375 um2
     - 2,625 um2
   * - ``A_cells / u``
     - 4,398 um2 at 54%
     - 5,048 um2 at 52%
   * - ``A_macros``
     - 2 x 10.52 x 70.32 = 1,480 um2
     - 4 x 41.89 x 48.96 = 8,204 um2
   * - ``A_core``, planned
     - 5,878 um2
     - 13,252 um2
   * - die, planned
     - 56.4 x 110.6 um
     - 237.5 x 58.5 um

Outline
^^^^^^^

The data flow runs east along the north of the block and back west along the
south. The banks stand in a row under a north channel that carries the event
bus. The decision unit lies below them, lane N under bank N, so each spine is
a short vertical crossing of the middle channel. A strip along the west edge
holds the top's ingress, departure and return logic and the APB bridge, next
to their pins.

::

              north: APB, scan, clocks and resets, west of 235 um only
    +---------+-----------------------------------+--------+
    |         | north channel: event bus (10 um)  |        |
    |  top    +--------+--------+--------+--------+  east  |
    |  west   | bank 0 | bank 1 | bank 2 | bank 3 |  strip |
    |  strip  |        |        |        |        |  (12%, |
    |  30 um  +--------+--------+--------+--------+  base  |
    |         | middle channel: spine (12 um)     |  only) |
    |         +-----------------------------------+        |
    |         | decision unit: lane 0 .. lane 3   |        |
    +---------+-----------------------------------+--------+
    west: requests (north half), decisions (south half)
    south: departures, western end

The outline follows from the partitions. With the bank row ``4 * W_bank + 3 *
g`` wide, gaps ``g`` of 4 um between the banks and a west strip of 30 um::

   W = (W_strip + 4 * W_bank + 3 * g) / 0.88
   H = c_north + H_bank + c_middle + H_decision

The bank's width is set by the row, (237.5 - 3 * 4) / 4 = 56.4 um, and its
height follows from its area. The decision unit is as wide as the row. The
narrower outline is then 30 + 237.5 = 267.5 um wide, and the base outline,
with the eastern 12% added, 304 um. With a north channel of 10 um and a middle
channel of 12 um (see Channels below), the height is 10 + 110.6 + 12 + 58.5 =
191.1 um. The planned outlines are therefore 304 by 191 um for the base and
268 by 191 um for the revision, an aspect ratio of 1.6 in the base, against
the first cut of 304 by 190 um. The figures are replaced by the measured
ones after the first synthesis.

The top's 12,000 cells (1,500 um2, planned) are placed in the west strip and
the two channels, about 11,000 um2, so the top is sparse and its routing, not
its area, sets the strip's width.

Channels
^^^^^^^^

The partitions route up to M6, and the top routes M7 vertically only, so every
east-west wire of the top runs in a channel on M4 (48 nm pitch) or M6 (64 nm
pitch). That is 36.5 tracks per um of channel. Planned at half of those tracks
for signals, a channel of width ``c`` carries ``18 * c`` wires.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - wires east of bank 0
     - north channel
     - middle channel
   * - event bus, three payloads and the valids of banks 1 to 3
     - 94
     -
   * - event credits, three per bank
     - 9
     -
   * - management request, broadcast with a valid per bank
     - 19
     -
   * - configuration, broadcast
     - 43
     -
   * - resets, scan enable
     - 4
     -
   * - management read data, done and ready, 66 per bank
     -
     - 198
   * - total
     - 169
     - 198
   * - channel width at 18 wires per um
     - 9.4 um
     - 11.0 um

So the bank's management read data leaves from its south edge, with the
result and correction pins, and runs west in the middle channel, which
otherwise carries only vertical spine wires. With all management pins on the
north edge, the north channel would need 367 wires and 20 um. The north
channel is planned at 10 um and the middle channel at the 12 um limit, which
leaves room for the spine registers in the middle channel and for the top's
cells along both.

The bank read data is captured in the middle channel under each bank, and
the 4-to-1 multiplexer that fills the register block's 64-bit record sits
beside those registers. The record itself is kept in a region at the west
end of the middle channel, 40 um wide, so that its gated clock tree stays
within one spot. Left to the placer, the record was split between the
channel and the west strip, and its clock arrivals spread by up to 161 ps in
the narrower revision (the register block's run record has the figures).

M7 reservation
^^^^^^^^^^^^^^

The chip reserves a third of the M7 tracks over the whole block for the
descriptor manager's buses. The reservation is a fixed third of every M7 track
period, not wide bands, so that the top's M7 power straps reach every
partition. The period is 192 tracks at 64 nm (12.288 um), a multiple of three,
so that the reserved third is exactly 64 tracks (4.096 um). The reserved
tracks are the first 64 of every period, counted from the block's west edge,
so the descriptor manager sees a regular grid in both revisions. The other
128 tracks of each period hold three VDD and three VSS straps of 0.608 um and
the top's vertical signals.

Power
^^^^^

The partitions have M1 and M2 rails with M5 and M6 straps, and their M6
straps are their supply pins. The top's M7 straps cross every partition and
feed those pins. Above them, M8 straps every 5.4 um and M9 straps of 2 um,
VDD and VSS in turn four to an M7 period, carry the current from the chip's
bumps over the block. No bump plan is given, so sign-off takes an assumed
one as the power sources: an array of 20 um pads at 40 um pitch, VDD and VSS
alternating like a chessboard, each pad joining the M9 straps of its net
under it (``flow/lombok_aqm/bumps.py``). The Lombok-AQM integration notes
give its positions.

Static IR drop may take 2% of the supply on each rail, and the drops of the
levels add, so the limit is shared out. A partition's drop runs from the M7
straps over it through its own M6 and M5 straps to its rails, a few microns
at most. The top's drop runs from the bumps through M9, M8 and M7 across the
whole block, and it carries the partitions' current as well as its own, so it
gets the larger share. The analysis uses 3 mW for each 128x64 macro and 5 mW
for each 64x256 macro at full load (68 mW for the 20 macros) and the
workload's activity for the logic.

The first split gave each partition 0.7% and the top 1.3%, before any grid
had been analysed. The sign-off runs of the base revision then measured the
drops below (the run record *Top: constraints, hold ECO and whole sign-off
runs*, section Whole runs). The top's figure includes the partitions' power
drawn through its grid.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - measured drop
     - first share
     - share
     - margin left
   * - ``aqm_bank``
     - 0.35%
     - 0.7%
     - 0.5%
     - 0.15 points
   * - ``aqm_decision``
     - 0.26%
     - 0.7%
     - 0.5%
     - 0.24 points
   * - ``lombok_aqm``, VDD
     - 1.27%
     - 1.3%
     - 1.5%
     - 0.23 points
   * - ``lombok_aqm``, VSS
     - 1.17%
     - 1.3%
     - 1.5%
     - 0.33 points

Under the first split the partitions used half of their shares or less,
while the top kept only 0.03 points on VDD, so a small change in the top's
cells or bump plan would fail it with 0.35 points or more unused in each
partition. The measured drops stand about four to one between the top and a
bank, and a split of 1.5% to 0.5% follows them more closely than 1.3% to
0.7%. The shares are therefore 0.5% in each partition and 1.5% at the top,
which still add to 2.0% on each rail (14.0 mV at 0.7 V) and leave every
level between 0.15 and 0.33 points. The worst sum measured is 0.35% + 1.27% =
1.62%, on VDD in a bank. Both revisions have the same shares. The narrower
top has fewer bumps over its smaller area (35 against 40), and its release
1.0 run measured 1.26% on VDD and 1.17% on VSS against the same 1.5%; the
base figures above were measured again in that run and are unchanged.

Threshold voltage
^^^^^^^^^^^^^^^^^

The chip's leakage budget allows at most 25% SLVT cells, and leaves LVT and
RVT free. Each level is held to 25% on its own, so the block meets the limit
in either revision whatever the mix of levels.

Synthesis maps the logic to LVT alone, the fastest flavour without a limit.
Only the clock gate (``ICGx1_ASAP7_75t_R``), which the wrapper names, is RVT.
The layout reads all three flavours at every corner, LVT first
(``ASAP7_USE_VT`` in ``flow/common/asap7.mk``), so its tap and tie cells are
LVT. Its repairs then choose each cell's flavour for slack and area
together. They take RVT wherever a path has slack, and SLVT only where a path
needs it. In the bank, for example, the floorplan holds 11,597 LVT cells and
the 129 RVT clock gates. After timing-driven global placement, whose repair
also buffers the ports in SLVT, it holds 1,712 LVT, 10,296 RVT and 749 SLVT
cells. The repair behind the clock tree returns most of those SLVT cells to
RVT and adds its hold buffers in RVT.

The layouts are therefore mostly RVT, which is accepted because RVT leaks
less than LVT in the same footprint and every level meets its timing with
it. The partitions' clock trees use the LVT buffers that their settings name
(``BUFx4`` to ``BUFx16f``), and the top's tree builder, which is given no
list, chose RVT buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - level
     - cells
     - LVT
     - RVT
     - SLVT
     - SLVT share
   * - ``aqm_bank``
     - 14,944
     - 1,516
     - 13,123
     - 305
     - 2.04%
   * - ``aqm_decision``
     - 24,178
     - 2,394
     - 21,309
     - 475
     - 1.96%
   * - ``lombok_aqm``, base
     - 21,701
     - 1,524
     - 19,675
     - 502
     - 2.31%
   * - block, base
     - 105,655
     - 9,982
     - 93,476
     - 2,197
     - 2.08%
   * - ``lombok_aqm``, narrower
     - 21,270
     - 1,209
     - 19,637
     - 424
     - 1.99%
   * - block, narrower
     - 105,224
     - 9,667
     - 93,438
     - 2,119
     - 2.01%

The counts are those of ``scripts/slvt_share.py`` (``make check-slvt``) on the
final DEFs of the release 1.0 run, with taps, fill and decap cells left out
and the bank counted four times in the block. The narrower rows count the
narrower top and its decision unit, whose layout equals the base's.

Port budgets
------------

The top's port budgets are the specification's. The internal share of each is
what is left of the period after the external delay and the 35 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - ports
     - external delay
     - internal share
     - edge
   * - ``reqN_valid``, ``reqN_data``
     - 530 ps in
     - 611 ps
     - west, north half
   * - ``reqN_ready``
     - 530 ps out
     - 611 ps
     - west, north half
   * - ``decN_valid``, ``decN_data``
     - 590 ps out
     - 551 ps
     - west, south half
   * - ``dep_valid``, ``dep_data``
     - 640 ps in
     - 501 ps
     - south, west end
   * - ``dep_ready``
     - 640 ps out
     - 501 ps
     - south, west end
   * - ``apb_*``
     - 4 ns in and out on ``pclk``
     - 5.97 ns
     - north, west part
   * - clocks, resets, scan
     -
     -
     - north, west part

Every port has a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The departure
budget is the tightest, because the egress credit unit sits across the die,
so the departure pins sit at the western end of the south edge, next to the
west strip that registers them.

Every partition port is driven from a register and captured by a register,
with nothing between the register and the pin, and the spine adds one top
register on each crossing. A crossing between a partition and the top is
therefore one register-to-register path with a period of 1,176 ps, less 35 ps
of uncertainty and 60 ps for the clock arrival at the two levels' port
registers, which sign-off holds within 30 ps of each level's mean. That
leaves 1,081 ps for the clock-to-output, the wires on both sides and the
setup. The partitions take half of the period as their external delay:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition ports
     - input delay (min, max)
     - output delay (min, max)
   * - every ``aqm_bank`` and ``aqm_decision`` port on ``clk``
     - 0, 588 ps
     - 0, 588 ps

The partition's own side then has 553 ps and the top's side 528 ps. Each is
over twice what the longest wire on its side needs at SS, which is the event
bus and its credits to bank 3 at the top (about 250 um from the west strip)
and the return of lane 3 running west inside the decision unit (about
200 um). With minimum delays of 0, each side fixes hold on its own half of a
crossing.

The partition ports are grouped by prefix:

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - partition
     - group
     - edge
     - contents
   * - ``aqm_bank``
     - ``ev_``
     - north
     - event bus in, two 31-bit requests and a 23-bit departure with valids
   * - ``aqm_bank``
     - ``evc_``
     - north
     - one credit pulse per event queue
   * - ``aqm_bank``
     - ``mg_`` requests, ``cfg_``, ``rst_n``
     - north
     - management requests and static configuration
   * - ``aqm_bank``
     - ``res_``, ``resc_``, ``cor_``
     - south
     - 51-bit results out, credits and 23-bit corrections in
   * - ``aqm_bank``
     - ``mg_done``, ``mg_rdata``, ``mg_ready``
     - south
     - management completion and the 64-bit record
   * - ``aqm_decision``
     - ``resN_``, ``rescN_``, ``corN_``
     - north, under bank N
     - results in, credits and corrections out
   * - ``aqm_decision``
     - ``ret_``, ``prf_``, ``cfg_``, ``rst_n``
     - west
     - decisions to the return, profile and seed access

Outline revision
----------------

The descriptor manager has grown, so a second revision gives up a strip 12%
of the block's width along the east edge, 36 um of the base's 304. The base
already places every partition and every top cell west of that strip, and
the east strip holds only the top's grid and fill. In the revision:

* The RTL and the signed-off bank partition are frozen and reused unchanged.
* The top and the decision unit are implemented again, in the narrower
  outline, with the decision unit in its base position and pins.
* Every west, north and south pin keeps its exact position. North and south
  pins lie within the western 88% of the narrower outline (235 um), so they
  stay clear of the eastern 12% in both revisions.
* The utilization and channel limits hold as in the base, and the M7
  reservation covers the narrower outline.

The revision is measured by comparing pin positions between the two
databases and by a bank GDS identical to the base's.

On the measured outline the strip is 38.88 um of the base's 324 um, so the
narrower revision is 285.12 um wide and its pin limit lies at 250.906 um.
You build the revision with ``REVISION=narrow`` on the usual targets, which
place and route the decision unit and the top under ``build/narrow`` from
the base's netlists and take the bank's views and GDS from the base's
build. ``make compare-revisions`` then reads both routed tops and fails on
any pin, placement or bank layout that differs.
