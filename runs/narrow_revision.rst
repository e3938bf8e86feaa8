Narrower revision: first layouts
================================

The narrower revision gives up the eastern 38.88 um of the block, 12% of
its 324 um width, and keeps everything else: the frozen bank's views and
GDS, the decision unit's outline, lane pins and place, the partitions'
placements and every west, north and south pin. It is built under
``build/narrow`` with ``make REVISION=narrow PNR_THREADS=4
final-aqm_decision views-aqm_decision final-lombok_aqm views-lombok_aqm``.

Decision unit
-------------

The decision unit was implemented again in the narrower revision, from the
same netlist, constraints and settings. Its outline and pins come from
``flow/geometry.py`` whatever the revision, so every input is the same, and
the result equals the base's: the DEF, netlist, SPEF, abstract and all three
timing views are byte for byte the same, and the GDS differs only in its
time stamps.

Top
---

The top's first narrower layout routed with no violation but ended short
on setup, on a path from ``u_apb_core.access_addr[6]`` into
``u_regs.record[0]`` with two long routed nets, which the repair before
routing had seen as met on estimated wires. The ECO on the extracted routed
database now repairs setup to a 5 ps margin before it pads hold. On the
base top it changes nothing: the base's final DEF comes out equal to the
signed-off one below its header.

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction
     - base top
     - narrower top, first
     - narrower top, setup ECO
   * - worst setup at SS (ps)
     - +101.86
     - -2.20
     - +15.53
   * - worst hold (ps)
     - +12.97
     - +20.11
     - +20.11
   * - router violations
     - 0
     - 0
     - 0

Comparison with the base
------------------------

``make compare-revisions`` reads both routed tops and passes: the outline
is 285.120 um wide, 88% of 324.000 um; 110 west, 103 north and 27 south
pins are the same by layer, shape and position; no pin is on the east edge
and the furthest north or south pin ends at 55.080 um against 250.906 um;
the five partition placements are the same; both merges read the bank GDS
with one hash, and the ``aqm_bank`` cell is the same in both merged GDS
files and equal to the bank's own GDS. ``make compare-revisions-bad`` shows
it failing on a pair of revisions that breaks each rule (8 rules missed).

Sign-off
--------

Before the setup ECO, ``--early`` passed on both placed DEFs, and
``--only placement,grid,routing`` passed on the top. A whole run of the
narrower top on the layout with the setup ECO (``make REVISION=narrow
signoff-lombok_aqm``) failed two of its first checks and was stopped there::

   fail slew/func/SS: 3 pins over; worst u_regs.record[46]$_SDFF_PP0_/SI 0.4943 ns
        (at most 0.32), load_slew5507/A 0.4271 ns (at most 0.32)
   fail setup/func/SS: -4e-05 ns (at least 0), u_apb_core.access_addr[6]$_SDFF_PP0_/QN
        to u_regs.record[0]$_SDFF_PP0_/D

Sign-off's extraction reads the path 15.5 ps slower than the flow's. The path
crosses two nets of about 50 fF, from ``load_slew6922`` and from a
``CKINVDCx20`` to ``load_slew6996``, each with about 180 ps of wire delay,
and ends in five hold buffers (about 220 ps) in front of ``D``, which hold
repair put there for a shorter path into the same register. Slew repair on
the extracted routed wires, tried in a scratch build ahead of the setup
ECO, buffered 34 long wires and left setup at -139 ps, so it was dropped.
The register block's placement and the hold padding were read next
(``runs/register_block.rst``): the record registers were split between the
middle channel and the west strip in both revisions, so their gated clock
leaf reached the endpoint late and hold repair padded ``D``. A placement
region now keeps the record together at the west end of the middle
channel in both revisions.

The narrower decision unit's whole run (``make REVISION=narrow
signoff-aqm_decision SIGNOFF_FLAGS=--record``, at commit ``859f103``) read SIGNOFF PASS, with the same figures as the base decision
unit's run.

After the register block's fix
-------------------------------

The release 1.0 run (``runs/release.rst``) rebuilt the narrower revision
from a clean clone and ran its whole sign-off with the release bars. The
narrower top passed 29 checks, among them slack (setup +110.6 ps at SS,
hold +9.2 ps at FF), electrical, its drop of 1.26% against its 1.5% share
with its own bump plan, DRC and LVS, and failed only the locked goal
``width_um``, a figure that sign-off does not measure; its measured
``die_width_um`` is 285.12 um, at the bound. The locked limits were
corrected to bound ``die_width_um`` for release 1.2, whose narrower top
reads SIGNOFF PASS (``runs/release.rst``). The narrower decision unit
read SIGNOFF PASS. The project's checks passed on the narrower revision's
final databases (floorplan and utilization, channels, the M7 third, pin
sides and the eastern keep-out, scan shift through all eight chains,
four-state outputs, flat timing at SS and FF in both modes, the SLVT share,
and the comparison with the base) except the hand-off check, whose two
misses *Lombok-AQM integration* gives in its section Checking the views.

