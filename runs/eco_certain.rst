ECO: a base of 1023 is certain
==============================

The ECO gives a probability of 1024 to every delay that a segment with a
base of 1023 covers, so that a profile row can drop or mark every packet of
a VOQ at a delay of exactly 0 (*Lombok-AQM design review*, R7). The RTL
change is one term in the probability unit's last stage, where the
saturation to 1024 now also takes a base of all ones. It lives in
``eco/certain.patch`` with the model and bench changes, and ``make`` applies
it to copies of the frozen sources in ``build/eco/src``.

How the ECO is made
-------------------

The ECO is a script on the routed decision unit's database, the same for
both revisions:

#. The patched RTL is synthesized as the released RTL was
   (``make synth-eco-aqm_decision``).
#. ``eco/find_patch.py`` simulates both netlists on 8,192 shared patterns of
   every register and input, in blocks that bias each bus towards ones or
   zeros, and lists the registers whose next state differs. For each
   probability unit it then searches the routed fan-in of those registers
   for one net whose replacement gives all of them their patched next
   state, derives the function that net must have, finds a net of that
   function in the patched netlist, and copies the patched cells behind it
   down to nets whose function the routed netlist already has. Routed cells
   that then drive nothing are swept. It prints every cell it adds and
   removes and every load it moves.
#. ``eco/apply_patch.tcl`` makes those edits on a copy of the routed and
   filled database, places each new cell on the nearest free or filled sites
   to its pins, takes out only the fill cells it covers, refills the gaps,
   and routes the touched nets again with incremental global and detailed
   routing. No other cell moves.
#. The finishing steps, extraction and the views of each corner follow as
   for the released layout (``make eco-aqm_decision``, and with
   ``REVISION=narrow``).

The search found 88 registers with a new next state, the 11 probability
bits of each of the eight probability units, and no other register or
output. In each unit, the routed net that holds "not saturated" took the
patched netlist's "neither saturated nor certain".

Results
-------

Both revisions' decision units are the same layout, and the ECO gave the
same edits and the same result in both.

.. list-table::
   :header-rows: 1

   * - figure
     - base and narrower decision unit
   * - registers with a new next state
     - 88 (11 in each of 8 probability units)
   * - cells added
     - 64 (8 in each unit: 2 INVx1, FAx1, OR4x1, OR3x1, OR5x1, AND4x1,
       AND5x1)
   * - cells resized
     - 0
   * - cells removed
     - 24 (3 in each unit)
   * - fill cells taken out, fill cells placed in the gaps
     - 88, 122
   * - nets routed again
     - 222 by the script, 253 rerouted by sign-off's count
   * - distance of the new cells from their pins' centre
     - 0.64 um median, 1.98 um at most
   * - router violations after the ECO
     - 0
   * - routed netlist against the patched RTL
     - equivalent (``make equivalence-eco-aqm_decision``, run on the base; the
       narrower routed netlist is the same file byte for byte)

Timing by the router's extraction, before and after the ECO:

.. list-table::
   :header-rows: 1

   * - check
     - before (ps)
     - after (ps)
   * - setup at SS
     - +44.29
     - +44.32
   * - hold at SS
     - +23.66
     - +23.72
   * - setup at FF
     - +378.51
     - +378.47
   * - hold at FF
     - +9.63
     - +9.63

Matching functions by simulation is not a proof, and the script relies on
none: the proof of the result is the equivalence check, and sign-off's
``equiv`` and ``rtl`` checks of each ECO run.

Sign-off of the decision units
------------------------------

The ECO's configurations (``signoff/aqm_decision_eco.toml``,
``signoff/aqm_decision_narrow_eco.toml``) take the released ones' settings
and locked limits, the patched RTL, bench and model, and a ``[frozen]``
table whose start is the released DEF. It keeps the ports, pin shapes,
outline, clock tree and the place of every released cell, and excepts the
24 gates that the ECO removes. Their own goal is at most 100 cells added or
resized, as one formula of sign-off's ``cells_added`` and
``cells_resized``. Both were run whole, with ``--record`` to write their
rows into ``runs/signoff.csv``, on the ECO databases of commit ``10e490c``
in a working build (not a clean clone, and without ``--release``), from
23:54 to 00:40 UTC::

   PASS  frozen       6 of 6 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  rtl          7 of 7 items passed, 1212 s
   PASS  bench        15 of 15 items passed, 1772 s
   PASS  gatesim      24 of 24 items passed, 2392 s
   PASS  mutants      2 of 2 items passed, 2554 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aqm_decision_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS aqm_decision_narrow_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off counts 64 cells added, 0 resized, 24 removed, 0 moved and 253
nets rerouted. Its slack, against release 1.2's run of the same unit:

.. list-table::
   :header-rows: 1

   * - check, functional mode
     - release 1.2 (ps)
     - ECO (ps)
   * - setup at SS
     - +45.90
     - +45.93
   * - setup at FF
     - +401.49
     - +401.51
   * - hold at SS
     - +22.58
     - +22.60
   * - hold at FF
     - +8.42
     - +8.43

Setup at FF is the register paths' item. The worst output path at FF has
+393.75 ps after the ECO. The shift mode's hold is the same, and its setup
stays above 4.7 ns. The power on the workload is 34.37 mW, as before. The
same slacks hold in release 1.3's ``aqm_decision_eco`` run, which
``aqm_decision_narrow_eco`` equals. The design review closes R7 with the
bench run ``+test=certain``, which fails on the frozen RTL and passes on
the patched one (``runs/eco_certain_bench.rst``).

.. image:: eco_certain.png
   :width: 320
   :alt: the eight added cells of one probability unit, highlighted among the placed cells of its lane

A first pair of these runs, started at 22:59, failed ``bench`` and
``coverage`` on ``unknown test certain``: they had read the patched copy of
the bench before the bench's part of the patch was applied there. Those
runs were stopped and made again.

Sign-off of the tops
--------------------

The tops' ECO configurations read the released top DEF and the merged GDS
with the ECO's decision unit in place (``make eco-top-gds``, whose log
counts the replaced cell's shapes and finds every other cell of the top's
GDS unchanged). Their ``[frozen]`` table holds the top's ports, netlist and
clock tree against the released final netlist. Sign-off refuses a DEF as
both start and final layout, and the top's DEF is the released file
itself. A copy of that netlist with one clock buffer's drive changed fails
the table (``netlist`` and ``clock_tree``, one change each).

Both tops were run whole from 00:41 to 01:44 UTC, with ``--record``::

   PASS  frozen       3 of 3 items passed, 74 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail aqm_bank: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL lombok_aqm_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL lombok_aqm_narrow_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Every other check passed, slack at the released figures (base setup
+58.8 ps at SS, hold +24.5 ps at SS and +8.4 ps at FF; narrower +110.6,
+40.1 and +9.2 ps), and the decision unit's item of ``levels`` passed on the
ECO run. The bank's item failed because the working build's bank layout had
been written again after the bank's own run there: the same DEF, but a GDS
with new time stamps, which no bank run had judged. The same cause made
``power`` count the four banks by their Liberty alone (38.76 mW against
177.45 mW in release 1.2), so the ``power`` and ``ir`` figures of these runs
are not the design's, and their recorded rows were not kept. A clean build
writes each GDS once, before the bank's run.

The bank's run was then made again on that GDS (SIGNOFF PASS, 29 checks,
01:40 to 02:09 UTC), and the checks that give the tops' recorded figures,
``levels`` among them, were run again with ``--record``:

::

   PASS  power        4 of 4 items passed, 620 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PARTIAL lombok_aqm_eco (not signed off): 12 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, corners, parasitics, clocks, electrical, rebuilt, faults
   SIGNOFF PARTIAL lombok_aqm_narrow_eco (not signed off): 12 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, corners, parasitics, clocks, electrical, rebuilt, faults

These runs (``--only bench,size,placement,routing,slack,exceptions,
constrained,sdc,power,ir,levels,goals``, 02:09 to 02:24 UTC) gave 177.45 mW
and a drop of 1.27% on VDD and 1.17% on VSS in the base top, 177.48 mW and
1.26% and 1.17% in the narrower one, release 1.2's figures, with each bank
and the decision unit counted by its own run, and wrote the tops' rows in
``runs/signoff.csv``. Both items of ``levels`` passed. These partial runs
are not a whole run, so neither top is signed off by them.

The project's checks
--------------------

With ``ECO=certain`` the project's checks read the ECO's layouts, views and
runs. Every check passed on both revisions: the routed floorplan and
utilization (51.6% in the decision unit), the channels and the M7 third, the
scan shift through all chains, four-state outputs on the RTL, the
synthesized and the final netlists, flat timing at SS and FF in both
modes, the SLVT share, the claim checkers over all 12 bench runs, the
hand-off check's bad-input case and ``make compare-revisions``. ``make
check-handoff ECO=certain`` compared every view and all 948 arcs at SS and
FF at both points within 1.50 ps in the base, and failed one item, since
the top's whole run does not read PASS. In the narrower revision it
compared the same and failed the same one item, its arcs within 1.07 ps
at SS and 0.71 ps at FF.

The ECO's hand-off views (``make handoff ECO=certain``) differ from
release 1.2's only in the top's GDS and in the area of the top's timing
models, whose tables are the same.

Release run
-----------

Release 1.3 carries the ECO. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit ``78e334b`` with an
empty ``build/`` and ``HOME``, made the ECO again on the rebuilt databases
of both revisions, from 03:03 to 03:05 UTC (``runs/release.rst``). The
ECO's final DEF of the decision unit equals the working build's byte for
byte, in both revisions, and the figures of the ECO are those above. All
four ECO configurations read SIGNOFF PASS with the release bars (the
``frozen``, ``goals`` and ``levels`` lines below are the base runs')::

   PASS  frozen       6 of 6 items passed, 120 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS aqm_decision_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aqm_decision_narrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 46 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS lombok_aqm_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lombok_aqm_narrow_eco: 31 passed; not applicable: antenna, rebuilt, faults

The tops' ``levels`` check found the bank's and the decision unit's
passing runs on the GDS that each top merges, and their power and drop
are release 1.2's (177.45 and 177.48 mW, 1.27% and 1.26% on the worse
rail). Every project check passed on both revisions' ECO databases, and
``make check-handoff ECO=certain`` passed in both, its arcs within 1.50 ps
in the base and 1.07 ps in the narrower top.

Targets at release 1.3
----------------------

Release 1.3's commit (``78e334b``) holds the ECO's make rules. They write
to ``build/eco``, or ``build/narrow/eco`` with ``REVISION=narrow``, and
main no longer has them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``make eco-aqm_decision``
     - the decision unit's ECO layout and its views, with the file names of
       the released ones, in ``aqm_decision/``
   * - ``make eco-top-gds``
     - the top's merged GDS with the decision unit's ECO layout in place of
       the released one, ``lombok_aqm/final.gds``
   * - ``make eco-top-views``
     - the top's timing models, written, timed and raised again with the
       decision unit's ECO views, in ``lombok_aqm/views/``
   * - ``make eco-top``
     - both of the above, from the decision unit's ECO

The bank and the top's placement and routing are not changed, so the top's
DEF, abstract, netlist and parasitics stay the released ones. The GDS step
copies the new cell and every cell below it into the top's GDS, and fails
when the cell is missing, when its outline differs from the released one or
when one of its cells has the name of another cell of the top but other
content. Its log, ``lombok_aqm/replace.log``, counts the cells and shapes
that it replaced. ``make check-replace-cell-bad``, part of CI at that
commit, shows it fail on each of these.

``ECO=certain`` points the hand-off and the project's checks at the ECO.
``make handoff ECO=certain`` collects ``build/handoff/REVISION-eco``, and
``make check-handoff ECO=certain`` compares it with the top's ECO run. The
checks then read the decision unit's ECO layout, views and patched
synthesis, the patched sources in the simulations, and the sign-off runs
``aqm_decision_eco``, ``aqm_decision_narrow_eco``, ``lombok_aqm_eco`` and
``lombok_aqm_narrow_eco`` with the bank's ``aqm_bank``, and write to
``build/eco/checks``. Without ``ECO=certain`` the same targets give release
1.2's views in ``build/handoff/REVISION``, checked against its run.
