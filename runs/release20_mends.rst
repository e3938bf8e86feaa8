Release 2.0: the starved pipe, the cleared read and the macros' OCV
===================================================================

Three faults of release 2.0's first build were mended before its layouts
were built again: the bank's event lane could starve a pipe, a core reset
could clear the APB bridge's response under the ``pclk`` side, and the
typical-only macros' derates had replaced the 5% OCV on their arcs instead
of adding to it. The RTL changed in ``rtl/aqm_bank_issue.sv`` and
``rtl/aqm_apb_core.sv``, and the partitions' constraints in both modes.
The design review holds them as R20 to R22.

Starved pipe
------------

With both pipes offering to one fully dropped VOQ of bank 3 in every cycle
and the departures going to another VOQ of that bank, every result credit
of the bank was held by a drop that waited for its correction, so one
credit came back about every second cycle. The round-robin pointer went to
pipe 0 after every departure, and pipe 1's turn always fell in a cycle
without a credit. The bench's new storm at the end of ``+test=congest``
shows it on the RTL before the change (commit ``4ad7699``)::

   ERROR cycle 12665: pipe 1 offer not taken in 256 cycles
   pipe 0: 1511 requests taken, 1511 decided, 1511 dropped, longest wait 2 cycles
   pipe 1: 49 requests taken, 49 decided, 49 dropped, longest wait 2926 cycles

A queue whose head is offered but can't issue now keeps its turn until it
issues. On the current RTL each pipe had 780 requests taken and decided in
the 3,000 cycles, and waited at most 3 cycles. The maintenance lane's
picker ages every source to first place, and the top has no other arbiter
between streams.

Read cleared by a core reset
----------------------------

The core reset cleared ``bridge_rdata`` and ``bridge_error`` two to three
``clk`` edges after ``rst_n`` fell, while the ``pclk`` side could still see
the acknowledge through its synchronizer. The end of ``+test=reset`` now
pulls ``rst_n`` low at every nanosecond of a read of ``CONTROL`` (written to
0x71 first) and of an unmapped address. On ``4ad7699``:

.. list-table::
   :header-rows: 1

   * - read
     - wrong completions
     - normal
     - with ``apb_pslverr``
   * - ``CONTROL``
     - 18 of 62 (``pslverr`` 0, data 0), reset 30 to 47 ns after the setup edge
     - 15
     - 29
   * - unmapped
     - 17 of 61 without ``pslverr``, 30 to 46 ns
     - 
     - 44

The response registers now take no reset. On the current RTL the
``CONTROL`` reads gave 33 normal completions with 0x71 and 29 with
``apb_pslverr``, and every unmapped read had ``apb_pslverr``. The bench's
twelve runs take 8.25 s of simulation together, 7.6 s before.

Macro OCV
---------

The constraints now derate the macros' arcs by 1.45 x 1.05 = 1.5225 late
and 0.75 x 0.95 = 0.7125 early, at every corner (the plan, section
Memories). The read at SS is about 332 ps, against 316 before.

Two faults of the rebuild
-------------------------

The first partition run failed the bank's die area goal, 7,172.2 against
7,156 um2. The bank's netlist had grown by 66 cells, and the outline whose
aspect came nearest 1.6 jumped from 324.00 x 206.28 um (aspect 1.571) to
the next base step, 334.80 x 205.74 um (1.627), past the top's bound of
66,835 um2 too. ``flow/geometry.py`` now takes the least area among the
outlines within 0.05 of 1.6, which keeps 324.00 x 206.28 um.

The second failed the decision unit's ``ir``::

   fail drop/VDD: 0.50143 % (at most 0.5), 3.51 mV at clkbuf_4_2__f_clk (197.586, 14.31)

The rows of lanes 1 to 3 start east of a lane gap, where the regular M5
straps have no rails to feed, so those row ends were fed from the east
alone, 4.4 um from the next VDD strap at lane 3 (201.372 um), and the clock
tree had put a BUFx12f there. The rest of the unit stayed under 1.7 mV.
``flow/aqm_decision/grid.tcl`` puts a strap pair 0.3 um inside each row
start east of a lane gap. A trial build of the decision unit alone with
it read 0.259% (1.82 mV), setup +46.6 ps and hold +8.3 ps at FF.

Release run
-----------

The layouts were then built in a clean clone at ``3b6c07a``, the record
renewed from them, and ``make signoff SIGNOFF_FLAGS=--release`` run at
``ace10d3``, which gave SIGNOFF PASS in all five runs and passed every
project check (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - first run (``b20c5a7``)
     - release run (``ace10d3``)
   * - bank setup SS / hold FF
     - +30.9 / +8.8 ps
     - +47.2 / +1.8 ps
   * - decision unit setup SS / hold FF
     - +51.3 / +7.6 ps
     - +46.6 / +8.3 ps
   * - top setup SS / hold FF, base
     - +98.0 / +19.6 ps
     - +64.2 / +5.1 ps
   * - top setup SS / hold FF, narrower
     - +125.4 / +15.2 ps
     - +96.6 / +22.4 ps
   * - flat timing, base: func SS setup, FF hold
     - +30.9, +7.6 ps
     - +40.2, +2.1 ps
   * - drop: bank, decision unit, top VDD
     - 0.48%, 0.31%, 1.28%
     - 0.35%, 0.26%, 1.28%
   * - tops' wire length
     - 190,016 and 190,556 um
     - 199,060 and 203,672 um

Not checked: the bank's FF hold of +1.8 ps and the flat FF hold of +2.1 ps
are the thinnest margins of the release. The cause of the tops' longer
wiring was not traced. The control mutant 92 (bank 2's turn logic)
survives; a trial bench that stormed every bank in turn did not catch it
on the mutated bench, because under the mended pointer that storm never
leaves pipe 1 blocked at its own turn, and it was not committed.
