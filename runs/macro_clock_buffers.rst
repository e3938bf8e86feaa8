Clock slew at the leaves that fed the macros
============================================

The clock pins of the macros leave the clock net while the tree is built,
so that the tree builder does not give them a tree of their own, and
return afterwards. In the first routed decision unit each replica's clock
pin was hung on the nearest ungated leaf net of the register tree. Sign-off
timing then failed on clock slew at the typical corner::

   fail slew/func/TT: 84.912 ps (at most 60), u_control.clear_row[1]$_DFFE_PP_/CLK; 56 of 7341 pins over

Diagnosis
---------

The pin named lies on ``clknet_leaf_104_clk``, a ``BUFx4`` leaf with 18
registers, which also drove the clock pin of ``u_profile0`` 12.7 um away at
x = 28.08 um. The macro's pin and that wire slowed the edges of the whole
leaf. Four leaves, one for each replica, made up the 56 pins.

Fix
---

Each macro now gets a clock buffer of its own, of the leaf buffer's size,
fed from the net that feeds the nearest ungated leaf buffer and placed
beside the macro's clock pins. The macro then sits at the same depth as
the registers, and no leaf carries its load.

.. list-table::
   :header-rows: 1

   * - decision unit
     - clock slew at TT
     - clocks check
     - setup at SS
     - hold at FF
   * - macro on a leaf net
     - 84.9 ps
     - 8 of 10 items
     - +46.2 ps
     - +8.0 ps
   * - macro on its own buffer
     - 38.9 ps
     - 10 of 10 items
     - +45.9 ps
     - +8.4 ps

The bank's register files take their clock the same way. Figures are from
``signoff run --only slack,clocks,electrical`` on each routed layout.
