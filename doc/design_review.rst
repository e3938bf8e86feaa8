Lombok-AQM design review
========================

Lombok-AQM is a latency-based VOQ admission engine with four queue-state
banks and a decision unit, built in ASAP7 at 850 MHz. Before design work
began, its plan was checked against the specification by working concrete
cases through it: traffic patterns, limits, resets and mode changes, and the
timing, area and power budgets. A second reading of the revised plan found
four more cases (R16 to R19). Every finding up to R19 was shown with a
failing case, and the plan was changed before the RTL was written. R20 to
R22 were found in the design after release 2.0's first run and R23 after
release 2.0, each with its failing case, and each changed the plan and the
RTL or the constraints. The fix of R7 was
completed after RTL freeze, first as an ECO in release 1.3 and then in the
RTL itself at commit ``93ab706``.

The cover column names the testbench run (``+test=NAME``) or the sign-off
check that shows the fix holding. The register and port behaviour that the
testbench checks is described in the Lombok-AQM interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Single-port bank macros needed a read and a write for every event.
       With 32 VOQs of one bank all on macro 0, a bank managed about 0.5
       events per cycle against the 0.75 needed, about 1.3 decisions per
       cycle in all.
     - high
     - The banks use the kit's 1R1W ``fakeregfile_128x64``. Each macro holds
       the whole record of 128 VOQs, and the write buffer is removed.
     - ``+test=macro``, a workload whose VOQs all fall on one macro of each
       bank. It runs at a drop fraction near one quarter, because at one half
       a single macro would need 1.03 accesses per cycle (0.5 enqueues, 0.25
       departures, 0.25 corrections and the sweeps), which one read port
       can't give.
   * - R2
     - The write buffer could write a record back between an event's read and
       its modify. An enqueue and a departure on one VOQ three cycles apart
       then used stale data.
     - high
     - Removed with the write buffer (R1).
     - ``+test=order``, event pairs on one VOQ at spacings of 1 to 6 cycles
       on both lanes
   * - R3
     - At the specified load about half the requests are dropped, so a bank
       sees 0.5 enqueues, 0.25 departures and 0.25 corrections per cycle plus
       sweeps. With one issue slot the engine reached 1.68 decisions and 0.87
       departures per cycle.
     - high
     - Two issue lanes, one for enqueues and departures and one for
       corrections, sweeps, management and initialization. They issue in the
       same cycle when they use different macros.
     - ``+test=workload``, drop fraction near one half with sweeps on
   * - R4
     - The event bus carried one payload. Pipe 0 to bank 0, pipe 1 to bank 1
       and a departure to bank 2 in one cycle left two of them waiting, so
       the engine handled one event per cycle.
     - high
     - Three payloads on the bus, each with a valid bit for each bank, 97
       wires in all.
     - ``+test=workload``
   * - R5
     - The plan promised request order across pipes, but a pipe-1 request on
       a VOQ could be counted before an earlier pipe-0 request that waited
       behind a burst.
     - medium
     - Order is promised within one pipe only. The counting order across
       pipes, and between an enqueue and a departure on one VOQ, is free, and
       each delay matches the order chosen.
     - ``+test=order``, both pipes on one VOQ
   * - R6
     - The LFSR stepped once per decision, so consecutive values shared 9 of
       10 compared bits. At a drop probability of 102/1024 a drop followed a
       drop about half the time. A zero seed locked the LFSR.
     - medium
     - Each lane's LFSR advances 20 steps per decision through a leap-forward
       network. Each lane has its own seed, and a zero seed loads
       0x9E3779B9.
     - ``+test=lfsr``, drop, mark and back-to-back drop fractions against the
       set probabilities, and a zero seed
   * - R7
     - The probability was clamped at 1023 and compared with ``rnd < p``, so
       one packet in 1,024 passed a 100% drop setting.
     - low
     - Probabilities run from 0 to 1024. Because ``base`` has 10 bits, 1024
       was reached only where the delay exceeds the segment's start, so a
       segment that starts at delay 0 still passed one packet in 1,024 at a
       delay of exactly 0. A base of 1023 now gives 1024 at every delay of
       its segment (*Lombok-AQM interface*, section Profiles). Release 1.3
       made this change as an ECO on the frozen design, and from release
       2.0 it is in the RTL, at commit ``93ab706``.
     - ``+test=lfsr``, profiles at p = 0 and p = 1024; ``+test=certain``,
       delay 0 with base 1023 in every lane for drop and mark, which
       ``make bench-certain-release12`` shows failing on release 1.2's RTL
   * - R8
     - Depth wrapped at 2^22. 257 enqueues of 16,383 bytes into a paused VOQ
       left a depth of 16,127, so the engine admitted freely into a full VOQ.
     - high
     - Depth saturates. An enqueue that would pass 2^22 - 1 is dropped as an
       overflow, leaves the depth unchanged and sends no correction.
     - ``+test=overflow``
   * - R9
     - Ready registers with a synchronous reset stayed high at the first edge
       after ``rst_n`` fell, so a request was taken and lost.
     - medium
     - The readies and decision valids are forced low as soon as ``rst_n``
       falls, and stay low until initialization ends.
     - ``+test=reset``, reset asserted between edges in mid-traffic
   * - R10
     - A reset pulse between two edges released the top two cycles before the
       partitions, so the top took stale credits and decisions and its
       in-flight count wrapped.
     - medium
     - Every level enters and leaves reset on the same edge, through the same
       number of register stages.
     - ``+test=reset``, a pulse shorter than one clock period in
       mid-traffic
   * - R11
     - With ``rst_n`` held, and ``clk`` running or stopped, an APB access
       never completed.
     - medium
     - A core-ready level, cleared asynchronously by ``rst_n`` and
       synchronized to ``pclk``, completes the access at once with
       ``apb_pslverr``.
     - ``+test=reset``, accesses during a held core reset, with ``clk``
       running and stopped, and in the first cycle after it
   * - R12
     - A north or south pin at 240 to 267 um was legal in the base outline but
       fell in the eastern 12% of the narrower one.
     - medium
     - North and south pins lie within 88% of the narrower outline's width.
     - the floorplan check in CI (``scripts/check_floorplan.py``), on both
       revisions
   * - R13
     - The accumulator saturated at 2^18 bytes per pass. A VOQ sending 1,500
       bytes every 10 cycles moved 614,400 bytes in a pass, so its delay read
       2.34 times high.
     - medium
     - The accumulator and rate count 64-byte units.
     - ``+test=rate``, that departure rate against the reference model
   * - R14
     - The typical-only macro model understated the read at SS (about 316 ps
       against 240), and the modify stage with the sweep average missed by
       about 14 ps.
     - medium
     - The constraints derate the macros' arcs by the corner scale times the
       5% OCV (1.45 x 1.05 late, 0.75 x 0.95 early), and the sweep average
       takes a second cycle.
     - the bank's routed timing at SS, and ``+test=order`` for events right
       behind sweeps
   * - R15
     - Reserving a third of the width as M7 bands left 30 to 89 um spans with
       no feed from M8, for 8 to 17 mV of drop.
     - medium
     - The reservation is a fixed third of every M7 track period, feeds to
       the partitions' M6 straps are at most 16 um apart, M6 straps are wider
       over the 64x256 macros, and the IR split is 0.7% per partition and
       1.3% at the top. The split later moved to 0.5% and 1.5% on the
       measured drops (plan, section Power).
     - the IR check at every level, and the M7 reservation check
   * - R16
     - Both pipes sending to one congested VOQ kept its bank's event lane on
       one macro in every cycle. Maintenance work on that macro never issued,
       the correction queue overflowed, the sweep stopped and a record read
       there hung.
     - high
     - A result credit is held until its packet is kept or its correction is
       written. A correction, management access or sweep that has waited 8
       cycles goes first in the maintenance lane, and its macro is closed to
       the event lane.
     - ``+test=congest``, then a record read that returns depth 0, and the
       VOQs swept under such traffic and then with no traffic, counted in
       the same run
   * - R17
     - The rate had no fraction bits. With two 64-byte departures per pass and
       ``ewma_shift`` of 3 a rate starting at zero stayed at zero, and at
       1,500 bytes it settled 15% low.
     - medium
     - The accumulator has 14 bits and the rate 22 bits with 8 fraction bits,
       in the same 36 bits, and the divisor is scaled to match.
     - ``+test=rate``, slow VOQs checked by record reads
   * - R18
     - A sweep writes one cycle late. An event issued on the same macro in the
       next cycle wrote in the same cycle, and one of the two writes was lost.
     - high
     - In the cycle after a sweep issues, neither lane issues to that sweep's
       macro.
     - ``+test=order``, sweeps in every cycle against traffic on every
       macro, checked by record reads
   * - R19
     - An APB reset during a slow record read let the next access raise its
       request before the old one finished. The old acknowledge then
       completed the new access, which was never performed.
     - medium
     - The core notes a request that falls before its access completes,
       finishes that access without acknowledging it, and only then takes a
       new request.
     - ``+test=apb``, an APB reset during a record read and the first access
       after it
   * - R20
     - Both pipes offering to one fully dropped VOQ in every cycle, with
       departures to its bank, held every result credit behind a pending
       correction. The round-robin pointer went to pipe 0 after each
       departure, so pipe 1's turn always fell in a cycle without a credit,
       and pipe 1 was never taken again.
     - high
     - A queue whose head is offered but can't issue keeps its turn until it
       issues.
     - ``+test=congest``, the storm at its end, each offer taken within 256
       cycles and every request decided
   * - R21
     - A core reset that met a read after the core had answered cleared the
       response registers while the ``pclk`` side still saw the acknowledge,
       so the read returned 0 without an error, and an unmapped read
       completed without ``apb_pslverr``.
     - high
     - The bridge's response registers take no reset, as its command
       registers already did.
     - ``+test=reset``, a core reset at every nanosecond of a read of
       ``CONTROL`` and of an unmapped address
   * - R22
     - The macros' derates of 1.45 and 0.75 replaced the 5% OCV on their
       arcs instead of adding to it, because the timer takes a library
       cell's derate in place of the design's.
     - medium
     - The macros' arcs are derated by the corner scale times the OCV,
       1.5225 late and 0.7125 early.
     - sign-off ``slack`` of both partitions and both tops, and ``make
       check-flat-timing``
   * - R23
     - A core reset of a few nanoseconds just after a write's setup edge
       released the bridge's core side before the ``pclk`` side, still
       seeing the core ready through its synchronizer, raised the request.
       The core side took the request during initialization and performed
       the write, and the access then completed with ``apb_pslverr``.
       ``CONTROL`` kept the written value and a ``RECORD_PROFILE`` write its
       index.
     - high
     - After a core reset, the core side takes no request until the engine
       has finished initializing and the request has been seen low.
     - ``+test=reset``, short core resets of 0.5 to 25.5 ns at every
       nanosecond of a ``CONTROL`` and a ``RECORD_PROFILE`` write
