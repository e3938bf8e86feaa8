Whole sign-off runs of the base revision
========================================

The check lines of each level's last whole run, taken from the run's output
with ``grep -E '^(PASS|FAIL|N/A|SIGNOFF)'``. The runs were made with
``make signoff-LEVEL SIGNOFF_FLAGS=--record``, the partitions' at commit
``24b638e`` and the top's at ``1d702db``, which differ only in the top's layout
scripts and its pending rows. The record
``runs/lombok_aqm_signoff.rst`` gives their figures.

aqm_bank
--------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  macros       7 of 7 items passed, 240 s
   PASS  rtl          6 of 6 items passed, 306 s
   PASS  crossings    2 of 2 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 1647 s
   PASS  parasitics   3 of 3 items passed, 1648 s
   PASS  corners      11 of 11 items passed, 1649 s
   PASS  slack        36 of 36 items passed, 1649 s
   PASS  routing      6 of 6 items passed, 2081 s
   PASS  exceptions   3 of 3 items passed, 2292 s
   PASS  constrained  19 of 19 items passed, 2292 s
   PASS  clocks       10 of 10 items passed, 2292 s
   PASS  sdc          20 of 20 items passed, 2293 s
   PASS  power        3 of 3 items passed, 2364 s
   PASS  coverage     3 of 3 items passed, 2652 s
   PASS  bench        14 of 14 items passed, 2675 s
   PASS  ir           2 of 2 items passed, 2706 s
   PASS  gatesim      22 of 22 items passed, 2993 s
   PASS  drc          3 of 3 items passed, 3041 s
   PASS  mutants      2 of 2 items passed, 3227 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aqm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

aqm_decision
------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  macros       7 of 7 items passed, 210 s
   PASS  crossings    2 of 2 items passed, 580 s
   PASS  electrical   13 of 13 items passed, 603 s
   PASS  parasitics   3 of 3 items passed, 604 s
   PASS  slack        36 of 36 items passed, 605 s
   PASS  corners      11 of 11 items passed, 605 s
   PASS  routing      6 of 6 items passed, 631 s
   PASS  rtl          7 of 7 items passed, 836 s
   PASS  exceptions   3 of 3 items passed, 1291 s
   PASS  constrained  19 of 19 items passed, 1292 s
   PASS  clocks       10 of 10 items passed, 1292 s
   PASS  sdc          20 of 20 items passed, 1292 s
   PASS  bench        14 of 14 items passed, 2099 s
   PASS  coverage     3 of 3 items passed, 2495 s
   PASS  power        3 of 3 items passed, 2629 s
   PASS  ir           2 of 2 items passed, 2804 s
   PASS  gatesim      22 of 22 items passed, 2953 s
   PASS  drc          3 of 3 items passed, 3003 s
   PASS  mutants      2 of 2 items passed, 3207 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aqm_decision: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

lombok_aqm
----------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 431 s
   PASS  electrical   13 of 13 items passed, 463 s
   PASS  slack        39 of 39 items passed, 465 s
   PASS  crossings    7 of 7 items passed, 470 s
   PASS  corners      11 of 11 items passed, 477 s
   PASS  equiv        6 of 6 items passed, 501 s
   PASS  rtl          6 of 6 items passed, 746 s
   PASS  macros       11 of 11 items passed, 842 s
   PASS  bench        15 of 15 items passed, 854 s
   PASS  routing      6 of 6 items passed, 893 s
   PASS  constrained  19 of 19 items passed, 923 s
   PASS  clocks       16 of 16 items passed, 923 s
   PASS  exceptions   3 of 3 items passed, 923 s
   PASS  sdc          21 of 21 items passed, 923 s
   PASS  coverage     3 of 3 items passed, 1191 s
   PASS  lvs          7 of 7 items passed, 1217 s
   PASS  gatesim      22 of 22 items passed, 1932 s
   PASS  power        4 of 4 items passed, 2013 s
   PASS  ir           2 of 2 items passed, 2281 s
   PASS  mutants      2 of 2 items passed, 4478 s
   PASS  drc          3 of 3 items passed, 4709 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lombok_aqm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
