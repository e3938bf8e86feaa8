Stage records of the partitions' layout flow
============================================

Each layout stage of a partition (floorplan, global place, place, clock
tree, global route, route, finish) keeps two records in
``build/LEVEL/pnr``. The ``.inputs`` file holds the digest of every file
that the stage reads, and is rewritten only when their content changes.
The ``.done`` file holds the digests of the stage's output database and
of its ``.inputs`` file, and is the first input of the next stage. A stage
reruns when its ``.inputs`` file is rewritten, so a touched file reruns
nothing and a changed one reruns the stage and every stage after it.

Cause
-----

Only the floorplan's inputs listed the level's settings, the flow's make
files and the constraints. Every later stage listed the previous
``.done`` and a few of its own hooks. Because ``.done`` held the database
digest alone, the chain stopped wherever a stage rebuilt the same
database. A change to ``flow/LEVEL/config.mk``, which every stage reads,
reran the floorplan and nothing after it, so a routing or clock tree
setting never reached the stage that uses it. The same happened to a
changed hook whose stage came out the same, and to files that no list
named: the wire model outside placement, the constraints after the
floorplan, ``flow/common/partition.mk`` before the clock tree, and the timing report
script that the clock tree and global route hooks source.

Fix
---

Every stage's inputs now name the previous ``.done``, the settings that
each call reads (the level's ``config.mk``, ``flow/common/*.mk``,
``flow/levels.mk``, ``tools/pnr.mk``, the wire model, the level's
constraints with ``constraints/common.sdc`` and the sign-off helper that
they source), the outline written by the floorplan, and the stage's own
hooks with the scripts they source. Each ``.done`` now also holds the
digest of the stage's ``.inputs`` file, as the top's floorplan record
already did, so the chain goes on even where a database comes out the
same. Note
that the floorplan's call reads ``flow/common/partition.mk`` too (its wire
model and repair margins), so a clock tree setting kept there reruns the
whole partition.

The top's floorplan inputs now also list ``flow/lombok_aqm/flow.mk``,
``flow/levels.mk`` and the sign-off helper, which its calls read, and its
placement also waits for ``flow/timing_report.tcl``. The top was not
rebuilt.

Installed files (the stock flow's scripts, the platform and the PDK) are
in no list, nor is ``PNR_THREADS``. Both partitions' databases at 4 threads
were the same as those of the signed-off build, whose logs report 3 and 8
threads for the bank and 3 and 4 for the decision unit.

Every existing build reruns each partition stage once after this change,
because every record changes.

Scratch builds
--------------

The bank was built from a clean build folder with the rules of commit
``47f72d3``, by ``make synth`` and then ``make final-aqm_bank
PNR_THREADS=4``, in 2 min 11 s. The edits below were then made and
reverted one at a time, each step followed by the same ``make`` call. The
original rules were run on the same folder for comparison, after one
``make`` call that brought its records up to them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change
     - stages rerun, original rules
     - stages rerun, new rules
   * - none
     - not run
     - none
   * - ``touch`` of ``flow/clock_tree_post.tcl``, ``flow/aqm_bank/config.mk``
       and ``flow/common/partition.mk``
     - not run
     - none
   * - comment added at the end of ``flow/clock_tree_post.tcl``, and
       removed
     - clock tree only, each time
     - clock tree, global route, route, finish, each time
   * - comment added to the routing layers' label in
       ``flow/aqm_bank/config.mk``
     - floorplan only (on removing it)
     - all seven (on adding it)

With no change, ``make`` printed nothing and no record's date changed.
After the comment in the clock tree hook, the new rules gave::

   cts-aqm_bank: inputs changed
   setup slow wns 12.9 ps tns 0.0 ps
   sha256sum .../4_cts.odb build/aqm_bank/pnr/cts.inputs > build/aqm_bank/pnr/cts.done
   global-route-aqm_bank: inputs changed
   route-aqm_bank: inputs changed
   finish-aqm_bank: inputs changed

The clock tree database was the same as before (``a8457b85c9c37259``), and
that is where the original rules stopped::

   cts-aqm_bank: inputs changed
   sha256sum .../4_cts.odb > build/aqm_bank/pnr/cts.done

After reverting the settings comment, the original rules gave this and
nothing more::

   floorplan-aqm_bank: inputs changed
   sha256sum .../2_floorplan.odb > build/aqm_bank/pnr/floorplan.done

Clean builds against the signed-off layouts
-------------------------------------------

Both partitions were built clean with the new rules, the decision unit
with ``make final-aqm_decision PNR_THREADS=4`` in 2 min 24 s. Every stage
database of each had the same digest as the signed-off build's. The DEF is
compared whole and below its ``DESIGN`` and ``UNITS`` lines. The GDS is
compared whole and with the 12 date fields of its library and structure
headers set to zero. Each pair of GDS files has the same size and differs
only in those dates (1,664 bytes in the bank, 1,328 in the decision unit).
Each line below gives the raw digest, then the normalized one::

   signed off  aqm_bank/final.def
     0c9737a61b1fb5cf86fd6e6d8bf90c399c7437e6515c46881f36f7c38db7a8a1
     8f74d40e55545c43f314ece267eabe0dd67754d585eec755d5a5671a054861f6
   clean       aqm_bank/final.def
     0c9737a61b1fb5cf86fd6e6d8bf90c399c7437e6515c46881f36f7c38db7a8a1
     8f74d40e55545c43f314ece267eabe0dd67754d585eec755d5a5671a054861f6
   signed off  aqm_bank/final.gds
     59bab660b1d0d1d49190a7697078ab6c4fffe69859cb82cd09616518ed844a11
     1fcd0f00bc2def80085e89317df0ea33464d1ce01677713d908a28a7c49b2f4b
   clean       aqm_bank/final.gds
     db1ebfb9144cc2eff95d07f982f08518bf87b711b8165e1bbf01288d3c08a03f
     1fcd0f00bc2def80085e89317df0ea33464d1ce01677713d908a28a7c49b2f4b
   signed off  aqm_decision/final.def
     adb6d618e9a639844fc128dbf6116bbe406d177332e181725caf550fe2bc8705
     d8f0c2b8bc329b6aaff2e6273b45b073bbc59941e23e428da99d885509ab3fb7
   clean       aqm_decision/final.def
     adb6d618e9a639844fc128dbf6116bbe406d177332e181725caf550fe2bc8705
     d8f0c2b8bc329b6aaff2e6273b45b073bbc59941e23e428da99d885509ab3fb7
   signed off  aqm_decision/final.gds
     7ab6ba69144860bb7e9cc68f269d125249ceb33781b49f084cbdd6e2eae93297
     6f8625322f3fefaae4bb42f7d7f0976c0d006bef9a03fe152cd70b60263ecce4
   clean       aqm_decision/final.gds
     b65abf707c57c20e7dbbe042a53bf81b3041200e59ea55b965cc84fc91588ff1
     6f8625322f3fefaae4bb42f7d7f0976c0d006bef9a03fe152cd70b60263ecce4

The bank was rebuilt twice more with the new rules, and each time its
final DEF and normalized GDS gave the same digests. The flow's own final
timing, with no global route overflow and no router violations in either
partition:

.. list-table::
   :header-rows: 1

   * - figure
     - aqm_bank
     - aqm_decision
   * - setup slack at SS
     - 51.3 ps
     - 44.3 ps
   * - hold slack at SS / FF
     - 28.5 / 7.5 ps
     - 23.7 / 9.6 ps

No sign-off run was made on these builds, and the top was not rebuilt.
