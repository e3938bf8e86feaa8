Register block: the record's placement and clock
==================================================

The narrower top's first whole run failed slew at ``u_regs.record[46]/SI``
(494 ps against 320 ps) and setup by 0.04 ps on a path from
``u_apb_core.access_addr[6]`` into ``u_regs.record[0]``. This record says
what the placement showed, what was changed in both revisions, and the
figures before and after.

Reading the placement
---------------------

``scripts/cell_map.py`` drew the west part of each routed top (x 0 to
120 um, y 60 um to the north edge) with the record in red, the bank read
data capture registers in blue, the APB core in green, the APB clock side in
orange and the rest of the register block in purple:

.. list-table::
   :header-rows: 1

   * - revision
     - before
     - after
   * - base
     - .. image:: register_block_base_before.png
     - .. image:: register_block_base_after.png
   * - narrower
     - .. image:: register_block_narrow_before.png
     - .. image:: register_block_narrow_after.png

In both revisions the placer put the register block in the same places.
The 256 capture registers sit in the middle channel under the banks whose
read data they take, the 4-to-1 multiplexer that fills the record sits
beside them, and the APB core and the configuration registers sit at the
north end of the west strip. The 64 record registers were split: most lay
in the middle channel between x = 17 and 86 um, a few in the west strip up
to y = 141 um, 65 um further north. The west strip is the same in both
revisions, and so was this split. It is not a placement of the narrower
outline alone.

What differed was the record's gated clock tree. Its clock gate sits in
the channel. In the base, the tree builder gave the northern group its own
branch with a buffer half way; in the narrower top it drove that group's
leaf buffer straight from the root across 90 um of wire. Sign-off read up
to 186 ps on that leaf, so the northern record registers were clocked up to
161 ps after the others. Hold repair then saw the capture register to
record paths as short against that late clock and put five buffers (about
196 ps at SS) in front of ``record[0]/D``. The same ``D`` is the end of the
long select path from the APB core down to the channel and back, which
crossed two nets of about 50 fF, and the padding took its last margin.

Fix
---

The record is now kept in one region, found by the name pattern
``u_regs.record*`` (``RECORD_REGION_CELLS``), 40 um wide at the west end of
the middle channel (``flow/lombok_aqm/record_region.tcl``, before the first
global placement). The region is inclusive, so other cells may use it too.
The register block's other parts stay where the placer puts them: the
capture registers belong under the banks, and the configuration registers
and APB core already sit together by the APB pins. A region for the whole
register block would pull the 256 capture registers away from the banks'
read data.

Figures
-------

Sign-off's extraction at SS, read by the same script on the stopped whole
run (before) and on ``--only slack,electrical`` runs of the new layouts
(after). The clock spread is that of the hold-required times of the 64
record registers.

.. list-table::
   :header-rows: 1

   * - figure
     - base before
     - base after
     - narrower before
     - narrower after
   * - record clock spread (ps)
     - 26.8
     - 35.0
     - 161.3
     - 21.1
   * - hold buffers on ``record[0]``'s shortest path
     - 0
     - 2
     - 5
     - 1
   * - worst setup into the record (ps)
     - +339.5
     - +140.9
     - -0.04
     - +173.4
   * - worst setup of the top (ps)
     - +101.0
     - +58.8
     - -0.04
     - +110.6
   * - worst hold of the top (ps)
     - +12.9
     - +8.4
     - not read
     - +9.2
   * - slew
     - met
     - met
     - 3 pins over, 494 ps
     - met

In the base, the record's worst setup fell from +339.5 to +140.9 ps,
because its read-out to the APB core now crosses the west strip. The base
top's worst setup is now the scan path from ``u_bank2`` to its lockup
latch, a half-cycle path padded by shift-mode hold repair, at +58.8 ps. The
new layouts rebuild the base top, so both tops are signed off again.
