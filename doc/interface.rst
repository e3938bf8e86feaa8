Lombok-AQM interface
====================

Lombok-AQM decides, for every packet that an ingress pipe wants to enqueue,
whether the packet is accepted, marked or dropped. It predicts the queueing
delay that the packet would see in its virtual output queue (VOQ) as the VOQ's
byte depth divided by its measured departure rate, and looks that delay up in
the VOQ's drop and mark profile. One engine serves two ingress pipes and one
egress stream and keeps state for 2,048 VOQs.

This document describes what you see at the ports of ``lombok_aqm`` and in its
registers. It is written so that you can verify the engine from it without
looking inside. How the engine is built is described in the Lombok-AQM plan.

Ports
-----

``clk`` runs at 850 MHz (1.176 ns) and ``pclk`` at 100 MHz, asynchronous to
``clk``. An input delay is the time after the clock edge at which the input
arrives at the block. An output delay is the time that the receiver needs
before the next clock edge. The inputs are driven by a ``BUFx2_ASAP7_75t_R``
and the outputs drive 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 16 42

   * - port
     - dir
     - width
     - clock
     - budget
     - function
   * - ``clk``
     - in
     - 1
     -
     - 1.176 ns period
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - 10 ns period
     - APB clock
   * - ``presetn``
     - in
     - 1
     -
     - asynchronous
     - APB reset, active low
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - 530 ps in
     - pipe N offers a request
   * - ``req0_data``, ``req1_data``
     - in
     - 33
     - ``clk``
     - 530 ps in
     - request payload
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - 530 ps out
     - the engine takes pipe N's request
   * - ``dec0_valid``, ``dec1_valid``
     - out
     - 1
     - ``clk``
     - 590 ps out
     - a decision for pipe N
   * - ``dec0_data``, ``dec1_data``
     - out
     - 19
     - ``clk``
     - 590 ps out
     - decision payload
   * - ``dep_valid``
     - in
     - 1
     - ``clk``
     - 640 ps in
     - egress reports a departure
   * - ``dep_data``
     - in
     - 25
     - ``clk``
     - 640 ps in
     - departure payload
   * - ``dep_ready``
     - out
     - 1
     - ``clk``
     - 640 ps out
     - the engine takes the departure
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 4 ns in
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 4 ns in
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 4 ns in
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 4 ns out
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 4 ns out
     - access completes, with error
   * - ``scan_en``
     - in
     - 1
     -
     - static in ``func``
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - static in ``func``
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - ``shift`` mode only
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - ``shift`` mode only
     - scan chain outputs, 0 in the RTL

The payloads are packed with the first field in the most significant bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - payload
     - fields
   * - ``reqN_data[32:0]``
     - ``{tag[7:0], length[13:0], voq[10:0]}``
   * - ``dep_data[24:0]``
     - ``{length[13:0], voq[10:0]}``
   * - ``decN_data[18:0]``
     - ``{tag[7:0], verdict[1:0], delay[8:0]}``

``length`` is the packet's length in bytes, from 0 to 16,383. ``tag`` is
returned unchanged with the request's decision. ``verdict`` is 0 for accept,
1 for mark and 2 for drop. The engine never sends 3.

Transfers
---------

A request of pipe N transfers at a rising edge of ``clk`` at which
``reqN_valid`` and ``reqN_ready`` are both high. A departure transfers in the
same way on ``dep_valid`` and ``dep_ready``. The source may raise, hold or
withdraw ``valid`` and change ``data`` in any cycle, because the engine samples
the payload only at a transfer. The ready outputs come from registers, so
they do not depend on ``valid`` in the same cycle.

Every request that transfers gets one decision on ``decN`` of the pipe that it
came in on, carrying its tag, unless a core reset comes first. A decision is
delivered in a cycle in which ``decN_valid`` is high and is seen at the edge
that ends that cycle. Decisions have no ready, so you must take one on each
pipe in any cycle. ``decN_data`` has no meaning while ``decN_valid`` is low.

A request is in flight from the edge at which it transfers to the edge at which
its decision is delivered. The engine holds at most 32 requests of one pipe in
flight, and ``reqN_ready`` is low whenever 32 are. A departure gets no answer
and does not count against this limit.

The engine steers requests and departures to one of four banks by
``voq[1:0]``. A request that waits for room in its bank holds its pipe's ready
low, so requests behind it wait too, while the other pipe and the departures go
on. Ready can fall for other internal reasons, but a request or departure
that is offered is taken within a bounded time while ``clk`` runs. How a bank
shares its issue slots among the pipes and the departures is free within that
bound.

The request-to-decision latency is the number of ``clk`` edges from the one at
which a request transfers to the one at which its decision is seen. With that
request the only one in the engine and no departure or register access
pending, it is at most 28 cycles, the specification's limit. Sweeps may run
during this measurement. With VOQs spread evenly over the banks (both pipes
and the departures take the four banks in turn, each in a different bank in
every cycle), the engine takes a request on both pipes and a departure in
every cycle in steady state.

Function
--------

VOQ record
^^^^^^^^^^

The engine keeps one record for each VOQ. All values are unsigned integers.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - field
     - bits
     - meaning
   * - ``depth``
     - 22
     - bytes enqueued and not yet departed, saturating at 0 and 4,194,303
   * - ``acc``
     - 14
     - 64-byte units departed since the VOQ's last sweep, saturating at 16,383
   * - ``rate``
     - 22
     - averaged departures per sweep pass, in 64-byte units with 8 fraction
       bits, so 256 is one unit
   * - ``profile``
     - 6
     - the row of the profile table that the VOQ uses

A core reset sets all fields of all records to zero. The record changes only
through the events below. An event is *counted* when the engine applies it to
the record, one event at a time for each VOQ.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - update, with ``n`` the event's length
   * - enqueue
     - If ``depth + n > 4194303``, ``depth`` is unchanged and the enqueue
       overflows. Otherwise ``depth = depth + n``.
   * - departure
     - ``depth = max(depth - n, 0)`` and
       ``acc = min(acc + ((n + 32) >> 6), 16383)``
   * - correction
     - ``depth = max(depth - n, 0)``
   * - sweep
     - ``rate = clamp(rate + (((acc << 8) - rate) >>> ewma_shift), 0, 4194303)``
       and ``acc = 0``
   * - profile write
     - ``profile`` = the written index

The sweep's difference is signed and its shift is arithmetic, so it rounds
toward minus infinity. ``ewma_shift`` runs from 0 to 15, and 0 replaces the
rate with the last pass's departures.

Sweeps
^^^^^^

While ``sweep_enable`` is 1, each bank asks for one sweep every
``SWEEP_INTERVAL`` cycles and sweeps its 512 VOQs by local index
(``voq[10:2]``) in increasing order, wrapping from 511 to 0. A pass over a bank
is nominally 512 times ``SWEEP_INTERVAL`` cycles, 4,096 cycles at the reset
value. A sweep can be held back by traffic or record accesses in its bank,
and an interval that ends while its sweep still waits adds no second sweep,
so a busy pass takes longer. The wait is bounded. A sweep that has waited 8
cycles goes ahead of its bank's other maintenance work and closes its macro
to events, so it is taken within 12 cycles of the end of its interval. At a
``SWEEP_INTERVAL`` of 16 or more, every interval therefore gets its sweep
whatever the traffic. At 2 or more, a bank with no traffic and no record
access takes each sweep when it asks for it. At 0 or 1 a bank sweeps every
second cycle, so a pass takes 1,024 cycles. Under traffic, the cycle at
which a given VOQ is swept is not fixed, and the order in which a sweep and
an event on the same VOQ are counted is free.
Clearing ``sweep_enable`` stops the sweeps, and setting it again resumes them
at the next local index. After a core reset each bank sweeps from local
index 0.

Predicted delay
^^^^^^^^^^^^^^^

Every enqueue, overflowing or not, produces a predicted delay from the record
as counted, that is from the depth after the add (or the unchanged depth on
overflow) and the rate at that point::

   divisor = max(rate, rate_floor, 1)
   delay   = min((depth << 10) / divisor, 4095)

The division is an integer division that truncates. ``delay`` is in units of
1/256 of a sweep pass, because the rate counts 64-byte units with 8 fraction
bits per pass. At the reset value of ``SWEEP_INTERVAL`` one unit is 16 cycles.
``delay[8:0]`` in the decision is ``min(delay, 511)``. The profile lookup below
uses the full 12-bit value.

For example, a depth of 3,000 bytes with a rate of 2,560 (10 units of 64 bytes
per pass) gives ``3000 * 1024 / 2560 = 1200``, which the decision reports as
511.

Profiles
^^^^^^^^

The profile table has 64 rows of 256 bits, and the engine keeps four identical
replicas of it. A row holds eight 32-bit segments, segment ``s`` in bits
``[32s+31:32s]``. Segments 0 to 3 give the drop probability and segments 4 to 7
the mark probability. A core reset writes zero to all rows, which accepts
all packets that do not overflow.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - field
     - bits
     - meaning
   * - ``start``
     - [31:20]
     - lowest delay at which the segment applies, in delay units
   * - ``base``
     - [19:10]
     - probability at ``start``, in units of 1/1024
   * - ``slope``
     - [9:0]
     - rise per delay unit, in units of 1/65,536

The drop probability ``p_drop`` comes from segments 0 to 3 and ``p_mark`` from
segments 4 to 7, each in the same way. Of the four segments, those with
``start <= delay`` apply. If none applies, the probability is 0. Otherwise the
one with the highest ``start`` is used, and of several with that start, the one
with the highest segment number. Its probability is::

   p = 1024                                                 if base = 1023
   p = min(base + ((slope * (delay - start)) >> 6), 1024)   otherwise

A probability of 1024 drops or marks every packet. A ``base`` of 1023 stands
for 1024 at every delay that its segment covers, whatever the slope, so a
segment with ``start = 0`` and ``base = 1023`` drops (or marks) every packet,
also at a delay of exactly 0. Only the segment that is chosen counts: a
segment with base 1023 that loses to another one of the same start leaves
the other's probability.

This encoding holds from release 1.3 on. Up to release 1.2 a ``base`` of 1023
meant 1023/1024 like any other value, so a segment reached 1024 only where
the slope term made up the difference, and one packet in 1,024 passed at
the segment's start. The row format is the same in both encodings, so a
profile is written and stored as before, and every other base, the slope
term and the choice of segment are unchanged. Note that 1023/1024 can no
longer be set as a base: at its start a segment gives at most 1022/1024 or
else 1024/1024, and 1023/1024 is reached only where the slope term of a
lower base adds up to it.

Random numbers
^^^^^^^^^^^^^^

Each bank's results are decided by one decision lane (lane N for bank N), and
each lane has a 32-bit Fibonacci LFSR of its own. One step is::

   s = {s[30:0], s[31] ^ s[21] ^ s[1] ^ s[0]}

The LFSR advances 20 steps for each decision that the lane makes, overflow
drops included, and ``rnd[19:0]`` is bits [19:0] of the new state. After a core
reset, lane N starts from ``0x9E3779B9 ^ N``. Writing ``v`` to ``SEED_N`` sets
lane N's state to ``v``, or to ``0x9E3779B9`` when ``v`` is 0. For example,
lane 0's first decision after a core reset uses ``rnd = 0xD91A1``, its second
``0x3CA2C`` and its third ``0x71944``.

Verdict
^^^^^^^

A lane decides each result in this order:

1. An enqueue that overflowed is dropped. The engine never counted it, so no
   correction is sent.
2. Otherwise the packet is dropped if ``rnd[9:0] < p_drop``.
3. Otherwise it is marked if ``rnd[19:10] < p_mark``.
4. Otherwise it is accepted.

An enqueue adds to the depth when it is counted, whatever its verdict turns
out to be. When its packet is dropped for any reason other than overflow, the
lane sends a correction of the same length back to the VOQ, which takes the
packet out of the depth again.

Registers
---------

The registers are 32 bits wide at byte addresses on the APB. Address bits
[1:0] are ignored. Bits outside the listed fields read as 0, and writing them
has no effect. The registers that APB writes live in the core domain, and a
core reset returns it to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 14 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4B0001
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000031
     - [0] ``sweep_enable``, [7:4] ``ewma_shift``
   * - 0x008
     - ``SWEEP_INTERVAL``
     - RW
     - 0x00000008
     - [15:0] cycles between sweeps in each bank, where 0 acts as 1
   * - 0x00C
     - ``RATE_FLOOR``
     - RW
     - 0x00000100
     - [21:0] ``rate_floor``, in the rate's units
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [5:0] pipe 0 requests in flight, [13:8] pipe 1 requests in flight
   * - 0x020 + 4N
     - ``SEED_N``, N = 0 to 3
     - RW
     - 0
     - [31:0] a write loads lane N's LFSR, a read returns the last value
       written
   * - 0x040 + 4W
     - ``PROFILE_STAGE_W``, W = 0 to 7
     - WO
     - 0
     - [31:0] word W (bits ``[32W+31:32W]``) of the staging row
   * - 0x060
     - ``PROFILE_COMMIT``
     - WO
     -
     - [5:0] row into which the staging row is written, in all four replicas
       at once
   * - 0x064
     - ``PROFILE_READ``
     - WO
     -
     - [8:3] row and [2:0] word of replica 0 to copy into ``PROFILE_DATA``
   * - 0x068
     - ``PROFILE_DATA``
     - RO
     - 0
     - [31:0] the word that the last ``PROFILE_READ`` fetched
   * - 0x080
     - ``RECORD_READ``
     - WO
     -
     - [10:0] VOQ whose record is copied into the four ``RECORD_*`` registers
   * - 0x084
     - ``RECORD_PROFILE``
     - WO
     -
     - [26:16] VOQ and [5:0] profile index to write into its record
   * - 0x088
     - ``RECORD_DEPTH``
     - RO
     - 0
     - [21:0] ``depth`` of the last record read
   * - 0x08C
     - ``RECORD_ACC``
     - RO
     - 0
     - [13:0] ``acc`` of the last record read
   * - 0x090
     - ``RECORD_RATE``
     - RO
     - 0
     - [21:0] ``rate`` of the last record read
   * - 0x094
     - ``RECORD_PROFILE_INDEX``
     - RO
     - 0
     - [5:0] ``profile`` of the last record read
   * - 0x0A0
     - ``COUNT_ACCEPT``
     - RW
     - 0
     - [31:0] decisions delivered with verdict accept on both pipes, wrapping,
       cleared by any write
   * - 0x0A4
     - ``COUNT_MARK``
     - RW
     - 0
     - [31:0] the same for mark
   * - 0x0A8
     - ``COUNT_DROP``
     - RW
     - 0
     - [31:0] the same for drop, overflow drops included

The access types behave as follows:

* A read of a WO register returns 0 without error.
* A write to an RO register is ignored and completes without error.
* An access to any other address completes with ``apb_pslverr`` set, has no
  effect, and a read returns 0.
* A write takes effect once. Writing the same value again repeats the action
  (a second ``PROFILE_COMMIT`` writes the row again).

An access completes only when its action is done. A ``RECORD_READ`` completes
when the bank has returned the record, so a read of ``RECORD_DEPTH`` after it
returns the new value. A ``PROFILE_COMMIT`` completes when all four replicas
hold the row, and a ``RECORD_PROFILE`` when the record holds the new index. A
write to ``CONTROL``, ``SWEEP_INTERVAL`` or ``RATE_FLOOR`` completes when the
register holds the value, and the banks use it at most three cycles later,
before the access completes. A
commit does not clear the staging row, so you can commit one row into several
rows with one staging.

APB bridge
----------

The APB port follows the AMBA APB protocol with wait states and errors. An
access has a setup cycle with ``apb_psel`` high and ``apb_penable`` low,
followed by access cycles with both high. You must hold the address, write
flag and write data stable until the access completes. An access completes in
the access cycle in which ``apb_pready`` is high. ``apb_pslverr`` and, for a
read, ``apb_prdata`` are valid in that cycle only. All accesses have wait
states, because the bridge hands it to the core domain and waits for the
result. Only one access is in progress at a time.

An access completes with ``apb_pslverr`` set and no effect in two cases:

* The address is not in the register map.
* The core is in reset or still initializing when the access starts, or enters
  reset while the access waits. This holds even while ``clk`` is stopped.

Apart from a core reset, an access needs ``clk`` running to complete.

Requests that meet
------------------

The engine counts events on each VOQ one at a time. Wherever two requests can
reach the same VOQ, record word, bank queue, decision lane or pipe at once, the
table gives the outcome. Where it says that the order is free, any order
that keeps the order of each source is correct, and each decision's delay must
match the depth and rate of the order that the engine chose.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - two requests of one pipe on one VOQ
     - Counted in request order, and their decisions leave in request order.
   * - requests of both pipes on one VOQ
     - The counting order between the pipes is free. Each pipe keeps its own
       order.
   * - an enqueue and a departure on one VOQ
     - The counting order is free. Departures are counted in the order in
       which they were taken.
   * - two events on different VOQs in one bank
     - Both are counted with no lost or repeated update, in whatever cycle
       each issues.
   * - a sweep and an event on one VOQ
     - The order is free. No departed unit is lost or counted twice, because
       ``acc`` is cleared only by the sweep that folds it into the rate.
   * - a sweep and an event on different VOQs in one bank
     - Both are counted with no lost update.
   * - a correction and an event on one VOQ
     - The correction is counted after its enqueue. Between the two, other
       events see the depth with the dropped packet in it, and whether the
       correction is counted before or after the drop's decision leaves is
       free. Corrections of one VOQ are counted in the order in which their
       enqueues were counted.
   * - a record read and traffic on that VOQ
     - The record is read as one event in the counting order, so its four
       fields belong to one point in that order. Which events still in the
       engine come before it is free.
   * - a profile index write and enqueues on that VOQ
     - Enqueues counted before the write use the old row index, and those
       counted after it use the new one. Every request that transfers after
       the write completes uses the new index.
   * - a profile commit and decisions in flight
     - Each decision uses one whole row, either the old or the new. Every
       request that transfers after the commit completes uses the new row, in
       every lane.
   * - a seed write and decisions of that lane
     - The load falls between two decisions of the lane. Which decisions in
       flight come before it is free.
   * - a configuration write and traffic
     - Which events in flight use the old value of ``CONTROL``,
       ``SWEEP_INTERVAL`` or ``RATE_FLOOR`` is free for each event.
   * - a counter write and decisions delivered during it
     - Whether those decisions are counted before the clear is free.
   * - a ``STATUS`` or counter read and traffic
     - The value is taken at one cycle during the access.
   * - results of both pipes in one decision lane
     - The lane decides its bank's results in the bank's counting order, and
       each decision takes the next 20 LFSR steps.
   * - decisions of several lanes for one pipe in one cycle
     - All are kept and leave one a cycle. Decisions for different VOQs may
       leave in any order.
   * - a full bank queue
     - Only the pipe or departure stream whose head waits for it is held.
       Nothing is lost.

Maintenance work (corrections, sweeps and record accesses) always makes
progress, even when the traffic of both pipes goes to one VOQ. An enqueue is
counted before its decision is delivered, so an event that transfers after
a decision is delivered is counted after that decision's enqueue. Once no
request or departure has transferred for 64 cycles and all decisions have been
delivered, all events and corrections have been counted, and a record read
returns the final depth. How long after its transfer a departure is counted,
and how long after its decision a correction is counted, is free. Only the
64-cycle rule bounds it.

Resets
------

Both resets are asserted asynchronously and released through synchronizers.
While the logic behind a port is in reset, that port takes no transfer.

Core reset
^^^^^^^^^^

From the moment ``rst_n`` falls, without waiting for a clock edge,
``req0_ready``, ``req1_ready``, ``dep_ready``, ``dec0_valid`` and
``dec1_valid`` are low. They stay low until the reset has been released and the
engine has initialized. A core reset alone does the following:

* It returns the registers of the core domain to their reset values, clears
  all records and writes zero to all profile rows in the four replicas. The record
  clear takes 128 cycles and the profile clear 64, in parallel.
* Requests in flight when ``rst_n`` falls get no decision, and departures not
  yet counted are lost. The in-flight counts start again from 0.
* An APB access that is waiting completes with ``apb_pslverr`` set, or
  completes normally if the core had finished it before the reset. An access
  that starts before initialization ends completes with ``apb_pslverr`` set and
  has no effect. An access starts at the ``pclk`` edge that begins its setup
  cycle, and one that starts within one ``pclk`` cycle of the readies rising
  may complete either way. The ``pclk`` side of the bridge is not reset.

A pulse on ``rst_n`` shorter than one clock period, and down to the minimum
pulse width of the synchronizer's flip-flops, is a full core reset. The readies
do not rise again when ``rst_n`` rises. The engine enters and leaves reset on
the same edge at every level, so no decision of a request taken before the
pulse appears afterwards.

In the first cycle after ``rst_n`` rises, the readies are still low, so a
request or departure offered then waits. It is taken once the readies rise,
no later than 256 cycles after ``rst_n`` rises. An APB access that starts in
the first ``pclk`` cycle after ``rst_n`` rises completes with ``apb_pslverr``
set and has no effect, because the engine is still initializing. You can poll
``ID`` until a read completes without error to find the end of initialization.

APB reset
^^^^^^^^^

A reset on ``presetn`` alone returns the ``pclk`` side of the bridge to idle.
Core registers, records and profiles keep their values, and traffic goes on.
From the first ``pclk`` edge after ``presetn`` falls until it is released,
``apb_pready`` and ``apb_pslverr`` are low.

An access that is in progress when ``presetn`` falls is abandoned. If it had
reached the core, the core completes it and discards its result, so a write
that was in progress may or may not have taken effect. That result is never
taken for a later access. An access that starts in the first ``pclk`` cycle
after ``presetn`` rises is performed normally and completes with its own
result. It can wait longer than usual, for the bridge's synchronizer and for
the abandoned access to finish in the core.

Test inputs
-----------

``scan_en`` and ``test_mode`` must be 0 in functional operation. With
``test_mode`` at 1, the reset synchronizers are bypassed so that ``rst_n`` and
``presetn`` control the registers directly, and with ``scan_en`` at 1 the scan
chains shift on ``scan_in`` and ``scan_out``. Functional behaviour in that
mode is not specified.
