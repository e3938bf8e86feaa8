Whole sign-off runs of release 1.1
==================================

The check lines of the five whole runs of release 1.1, made with
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``84146e3`` (``runs/release.rst``), taken from the make log with
``grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)'``. The seconds count from each
run's start. The narrower top's one failing item is explained in
``runs/release.rst``. Release 1.0's runs, at commit ``ca729f4``, gave the
same lines but for the seconds and the order in which the checks ended.


aqm_bank
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  crossings    2 of 2 items passed, 676 s
   PASS  equiv        6 of 6 items passed, 678 s
   PASS  routing      6 of 6 items passed, 807 s
   PASS  power        3 of 3 items passed, 1020 s
   PASS  parasitics   3 of 3 items passed, 1224 s
   PASS  electrical   13 of 13 items passed, 1225 s
   PASS  slack        36 of 36 items passed, 1225 s
   PASS  corners      11 of 11 items passed, 1225 s
   PASS  coverage     3 of 3 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1463 s
   PASS  rtl          6 of 6 items passed, 1467 s
   PASS  macros       7 of 7 items passed, 1737 s
   PASS  exceptions   3 of 3 items passed, 1992 s
   PASS  clocks       10 of 10 items passed, 1992 s
   PASS  constrained  19 of 19 items passed, 1992 s
   PASS  sdc          20 of 20 items passed, 1993 s
   PASS  bench        14 of 14 items passed, 2106 s
   PASS  drc          3 of 3 items passed, 2414 s
   PASS  gatesim      22 of 22 items passed, 2447 s
   PASS  mutants      2 of 2 items passed, 2595 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aqm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

aqm_decision
------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  macros       7 of 7 items passed, 294 s
   PASS  routing      6 of 6 items passed, 378 s
   PASS  crossings    2 of 2 items passed, 427 s
   PASS  electrical   13 of 13 items passed, 565 s
   PASS  parasitics   3 of 3 items passed, 565 s
   PASS  corners      11 of 11 items passed, 566 s
   PASS  slack        36 of 36 items passed, 566 s
   PASS  exceptions   3 of 3 items passed, 1126 s
   PASS  constrained  19 of 19 items passed, 1127 s
   PASS  clocks       10 of 10 items passed, 1127 s
   PASS  sdc          20 of 20 items passed, 1127 s
   PASS  power        3 of 3 items passed, 1494 s
   PASS  equiv        6 of 6 items passed, 1740 s
   PASS  bench        14 of 14 items passed, 1762 s
   PASS  ir           2 of 2 items passed, 1826 s
   PASS  coverage     3 of 3 items passed, 2034 s
   PASS  rtl          7 of 7 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2437 s
   PASS  gatesim      22 of 22 items passed, 2464 s
   PASS  mutants      2 of 2 items passed, 2638 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aqm_decision: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

aqm_decision_narrow
-------------------

::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  crossings    2 of 2 items passed, 348 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  macros       7 of 7 items passed, 607 s
   PASS  equiv        6 of 6 items passed, 608 s
   PASS  parasitics   3 of 3 items passed, 1250 s
   PASS  electrical   13 of 13 items passed, 1250 s
   PASS  slack        36 of 36 items passed, 1251 s
   PASS  corners      11 of 11 items passed, 1251 s
   PASS  exceptions   3 of 3 items passed, 1599 s
   PASS  constrained  19 of 19 items passed, 1599 s
   PASS  clocks       10 of 10 items passed, 1599 s
   PASS  sdc          20 of 20 items passed, 1600 s
   PASS  coverage     3 of 3 items passed, 2132 s
   PASS  bench        14 of 14 items passed, 2344 s
   PASS  power        3 of 3 items passed, 2353 s
   PASS  rtl          7 of 7 items passed, 2400 s
   PASS  ir           2 of 2 items passed, 2480 s
   PASS  gatesim      22 of 22 items passed, 2500 s
   PASS  drc          3 of 3 items passed, 2589 s
   PASS  mutants      2 of 2 items passed, 2724 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aqm_decision_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

lombok_aqm
----------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   13 of 13 items passed, 190 s
   PASS  slack        39 of 39 items passed, 193 s
   PASS  corners      11 of 11 items passed, 195 s
   PASS  grid         7 of 7 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  rtl          6 of 6 items passed, 240 s
   PASS  exceptions   3 of 3 items passed, 1060 s
   PASS  constrained  19 of 19 items passed, 1060 s
   PASS  clocks       16 of 16 items passed, 1061 s
   PASS  sdc          21 of 21 items passed, 1065 s
   PASS  routing      6 of 6 items passed, 1230 s
   PASS  macros       11 of 11 items passed, 1413 s
   PASS  bench        15 of 15 items passed, 1415 s
   PASS  lvs          7 of 7 items passed, 1440 s
   PASS  power        4 of 4 items passed, 1589 s
   PASS  coverage     3 of 3 items passed, 1681 s
   PASS  gatesim      22 of 22 items passed, 1932 s
   PASS  ir           2 of 2 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 3874 s
   PASS  drc          3 of 3 items passed, 4466 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lombok_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

lombok_aqm_narrow
-----------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  electrical   13 of 13 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  slack        39 of 39 items passed, 188 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  rtl          6 of 6 items passed, 604 s
   PASS  crossings    7 of 7 items passed, 658 s
   PASS  clocks       16 of 16 items passed, 899 s
   PASS  constrained  19 of 19 items passed, 900 s
   PASS  exceptions   3 of 3 items passed, 901 s
   PASS  sdc          21 of 21 items passed, 929 s
   PASS  routing      6 of 6 items passed, 1001 s
   PASS  macros       11 of 11 items passed, 1018 s
   PASS  coverage     3 of 3 items passed, 1072 s
   PASS  power        4 of 4 items passed, 1170 s
   PASS  lvs          7 of 7 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1518 s
   PASS  gatesim      22 of 22 items passed, 1642 s
   PASS  bench        15 of 15 items passed, 1644 s
   PASS  mutants      2 of 2 items passed, 3774 s
   PASS  drc          3 of 3 items passed, 4258 s
   PASS  levels       2 of 2 items passed, 0 s
   ERROR goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL lombok_aqm_narrow (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
