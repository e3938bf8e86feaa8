Whole sign-off runs of release 1.0
==================================

The check lines of the five whole runs of release 1.0, made with
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``ca729f4`` (``runs/release.rst``), taken from the make log with
``grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)'``. The seconds count from each
run's start. The narrower top's one failing item is explained in
``runs/release.rst``.


aqm_bank
--------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 143 s
   PASS  crossings    2 of 2 items passed, 151 s
   PASS  electrical   13 of 13 items passed, 243 s
   PASS  parasitics   3 of 3 items passed, 243 s
   PASS  corners      11 of 11 items passed, 244 s
   PASS  slack        36 of 36 items passed, 245 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 435 s
   PASS  constrained  19 of 19 items passed, 436 s
   PASS  clocks       10 of 10 items passed, 436 s
   PASS  sdc          20 of 20 items passed, 436 s
   PASS  macros       7 of 7 items passed, 472 s
   PASS  routing      6 of 6 items passed, 515 s
   PASS  bench        14 of 14 items passed, 1726 s
   PASS  coverage     3 of 3 items passed, 1751 s
   PASS  power        3 of 3 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 1875 s
   PASS  gatesim      22 of 22 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 2046 s
   PASS  mutants      2 of 2 items passed, 2146 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aqm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

aqm_decision
------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  crossings    2 of 2 items passed, 231 s
   PASS  macros       7 of 7 items passed, 934 s
   PASS  parasitics   3 of 3 items passed, 1088 s
   PASS  electrical   13 of 13 items passed, 1088 s
   PASS  slack        36 of 36 items passed, 1089 s
   PASS  corners      11 of 11 items passed, 1089 s
   PASS  routing      6 of 6 items passed, 1747 s
   PASS  rtl          7 of 7 items passed, 1766 s
   PASS  exceptions   3 of 3 items passed, 1823 s
   PASS  clocks       10 of 10 items passed, 1823 s
   PASS  constrained  19 of 19 items passed, 1823 s
   PASS  sdc          20 of 20 items passed, 1824 s
   PASS  bench        14 of 14 items passed, 1852 s
   PASS  coverage     3 of 3 items passed, 2020 s
   PASS  gatesim      22 of 22 items passed, 2316 s
   PASS  drc          3 of 3 items passed, 2353 s
   PASS  power        3 of 3 items passed, 2409 s
   PASS  ir           2 of 2 items passed, 2460 s
   PASS  mutants      2 of 2 items passed, 2499 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aqm_decision: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

aqm_decision_narrow
-------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 197 s
   PASS  crossings    2 of 2 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 907 s
   PASS  parasitics   3 of 3 items passed, 909 s
   PASS  corners      11 of 11 items passed, 910 s
   PASS  slack        36 of 36 items passed, 911 s
   PASS  equiv        6 of 6 items passed, 1357 s
   PASS  macros       7 of 7 items passed, 1444 s
   PASS  power        3 of 3 items passed, 1521 s
   PASS  rtl          7 of 7 items passed, 1649 s
   PASS  routing      6 of 6 items passed, 1861 s
   PASS  bench        14 of 14 items passed, 1956 s
   PASS  coverage     3 of 3 items passed, 1961 s
   PASS  exceptions   3 of 3 items passed, 1992 s
   PASS  constrained  19 of 19 items passed, 1993 s
   PASS  clocks       10 of 10 items passed, 1993 s
   PASS  sdc          20 of 20 items passed, 1994 s
   PASS  ir           2 of 2 items passed, 2020 s
   PASS  gatesim      22 of 22 items passed, 2231 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  mutants      2 of 2 items passed, 2394 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aqm_decision_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

lombok_aqm
----------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  crossings    7 of 7 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  slack        39 of 39 items passed, 232 s
   PASS  corners      11 of 11 items passed, 242 s
   PASS  rtl          6 of 6 items passed, 457 s
   PASS  clocks       16 of 16 items passed, 678 s
   PASS  constrained  19 of 19 items passed, 678 s
   PASS  exceptions   3 of 3 items passed, 692 s
   PASS  sdc          21 of 21 items passed, 692 s
   PASS  routing      6 of 6 items passed, 842 s
   PASS  macros       11 of 11 items passed, 843 s
   PASS  bench        15 of 15 items passed, 844 s
   PASS  power        4 of 4 items passed, 877 s
   PASS  coverage     3 of 3 items passed, 878 s
   PASS  lvs          7 of 7 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1422 s
   PASS  gatesim      22 of 22 items passed, 1527 s
   PASS  mutants      2 of 2 items passed, 3272 s
   PASS  drc          3 of 3 items passed, 3588 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lombok_aqm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

lombok_aqm_narrow
-----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 175 s
   PASS  crossings    7 of 7 items passed, 175 s
   PASS  electrical   13 of 13 items passed, 176 s
   PASS  slack        39 of 39 items passed, 178 s
   PASS  corners      11 of 11 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 681 s
   PASS  constrained  19 of 19 items passed, 683 s
   PASS  exceptions   3 of 3 items passed, 709 s
   PASS  sdc          21 of 21 items passed, 710 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 786 s
   PASS  power        4 of 4 items passed, 835 s
   PASS  bench        15 of 15 items passed, 1049 s
   PASS  lvs          7 of 7 items passed, 1158 s
   PASS  macros       11 of 11 items passed, 1239 s
   PASS  ir           2 of 2 items passed, 1361 s
   PASS  coverage     3 of 3 items passed, 1432 s
   PASS  gatesim      22 of 22 items passed, 1482 s
   PASS  mutants      2 of 2 items passed, 3158 s
   PASS  drc          3 of 3 items passed, 3410 s
   PASS  levels       2 of 2 items passed, 0 s
   ERROR goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL lombok_aqm_narrow (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
