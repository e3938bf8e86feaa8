First synthesis and the event queue depth
=========================================

The first synthesis of every level was run at commit ``8130f24`` to compare
the cell counts with the planned sizes and to set ``EVENT_QUEUE_DEPTH``. Each
level was synthesized at SS with LVT cells against its functional
constraints, the partitions alone and the top with both partitions as black
boxes. Counts are the cells of the synthesized netlist, SRAM macros and clock
gates included, before scan, buffering and the clock tree.

Bank against the queue depth
----------------------------

The bank was synthesized at each accepted depth by overriding the parameter
of ``aqm_bank`` in the synthesis run only, each depth in a build folder of
its own::

   for depth in 8 16 24 32; do
     make synth-aqm_bank BUILD=build/depth/$depth SYNTH_PARAMETERS_aqm_bank=EVENT_QUEUE_DEPTH=$depth
   done

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 20 32

   * - depth
     - cells
     - registers
     - area (um2)
     - worst slack (ps, ideal clock)
   * - 8
     - 8,143
     - 2,674
     - 2,433
     - -17.5
   * - 16
     - 9,227
     - 3,363
     - 2,695
     - -40.1
   * - 24
     - 10,323
     - 4,049
     - 2,956
     - -16.9
   * - 32
     - 11,474
     - 4,732
     - 3,215
     - -39.6

Each step of 8 entries adds about 1,110 cells, or 139 cells per entry of the
three queues together, on a fixed part of about 7,030 cells. The planned
19,000 cells would need about 86 entries, far past the accepted range, so the
depth comes nearest the estimate at 32, the largest accepted value. The
design is set to 32.

Every level against the estimates
---------------------------------

``make synth`` at the same commit (depth 32) gave:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - level
     - planned cells
     - cells
     - registers
     - area (um2)
   * - ``aqm_bank``
     - 19,000
     - 11,474
     - 4,732
     - 3,215
   * - ``aqm_decision``
     - 21,000
     - 17,316
     - 7,341
     - 9,359
   * - ``lombok_aqm``
     - 12,000
     - 10,351
     - 3,062
     - 1,679
   * - unique (one of each)
     - 52,000
     - 39,141
     -
     -
   * - placed (four banks)
     - 109,000
     - 73,563
     -
     -

The partitions' areas include their SRAMs: 4 x 281 um2 in the bank and
4 x 1,556 um2 in the decision unit. The design comes out at about two thirds
of the planned size. The bank is furthest below its estimate (60%), the
decision unit and the top nearer (82% and 86%). These counts are before scan
insertion, which swaps flip-flops but adds no cells, and before the flow's
buffering and clock tree, which add cells.

Worst paths
-----------

Synthesis meets the clock by its own layout estimate at every level, with 4 ps
to spare in the bank, none in the decision unit and 27 ps at the top. The
timing of the netlist with an ideal clock and fan-out wires, before repair,
shows these paths:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - level
     - path
     - slack (ps)
   * - ``aqm_bank``
     - ``u_event_modify.result_divisor`` to the first divider stage's
       remainder, ``u_divider.g_stage[0].g_remainder.remainder``
     - -39.6
   * - ``aqm_decision``
     - profile read (``u_profile1.u_macro``, 316 ps with the SS derate) through
       the segment select's chain of start compares to
       ``u_lane1.u_mark.select_offset``
     - -50.4
   * - ``aqm_decision``
     - ``u_control.prf_ready`` over unbuffered high-fanout stall nets to
       ``u_lane1.u_fifo.count``
     - -48.2
   * - ``lombok_aqm``
     - ``u_return.u_queue1.out_data`` to the decision counters
       ``u_regs.count_accept``
     - +19.3

The divider's first stage takes two quotient bits behind the modify stage's
divisor register in one cycle, and the segment select compares the four
segment starts one after another behind the 316 ps macro read. Both are
candidates for RTL changes before placement. The stall nets are left to the
layout's buffering.
