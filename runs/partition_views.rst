Partition views: first check
============================

The top's layout and the top's sign-off time the bank and the decision unit
by the partitions' own SS and FF models, which the router writes one corner
a session from each routed database, its SPEF and ``views.sdc``. Until now
nothing compared those models with the routed partitions.
``make check-partition-views`` does this with the hand-off check's own
comparison (*Lombok-AQM integration*, section Checking the partitions'
views). It was run at commit ``9740bb0`` on the build of release 1.3's
release run, for both revisions with ``ECO=certain``, which are the views
that release's tops read, together with ``make
check-partition-views-bad``. It was first run at commit ``4d67f0d`` on a
working build, for both revisions with and without ``ECO=certain``, with
one timer thread for each of the four runs side by side. Each run took
about 7 to 15 minutes.

What was compared
-----------------

For each partition the views' stamp, the sign-off record, sign-off's export
of the DEF, the netlist and the parasitics were compared first, and then
every port arc of both models at 40 ps and 5 fF and at 80 ps and 10 fF.
Neither partition has a path from an input to an output, so the arcs are
setup, hold and clock-to-output, early and late.

.. list-table::
   :header-rows: 1

   * - configuration
     - decision unit read
     - sign-off run
   * - base
     - ``build/aqm_decision``
     - ``aqm_decision``
   * - narrow
     - ``build/narrow/aqm_decision``
     - ``aqm_decision_narrow``
   * - base, ``ECO=certain``
     - ``build/eco/aqm_decision``
     - ``aqm_decision_eco``
   * - narrow, ``ECO=certain``
     - ``build/narrow/eco/aqm_decision``
     - ``aqm_decision_narrow_eco``

Every configuration reads the base's bank and its run ``aqm_bank``.

Results
-------

Every run passed, on the release build and on the working build, with the
same figures. No arc of either partition lies more than 0.87 ps
from the routed figure, and none is more than 0.40 ps optimistic. The bank
gave the same figures in all four runs. The narrower decision unit gave the
base's, since its DEF, netlist, SPEF and models are the base's byte for
byte. The ECO's decision units have the same arcs. About 345 of them moved
by up to 1.93 ps at SS and 0.86 ps at FF, in the model and the routed
figure alike, and the worst differences moved by 0.01 ps at most.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - point
     - arcs
     - worst difference (model less routed)
   * - bank
     - SS
     - 40 ps, 5 fF
     - 1,200
     - +0.79 ps, ``clk`` to ``mg_rdata[42]`` fall, late
   * - bank
     - SS
     - 80 ps, 10 fF
     - 1,200
     - +0.69 ps, ``clk`` to ``mg_ready`` rise, late
   * - bank
     - FF
     - 40 ps, 5 fF
     - 1,200
     - +0.26 ps, ``clk`` to ``mg_rdata[55]`` fall, late
   * - bank
     - FF
     - 80 ps, 10 fF
     - 1,200
     - +0.23 ps, ``clk`` to ``mg_rdata[15]`` rise, late (``evc_req0`` on the working build)
   * - decision unit
     - SS
     - 40 ps, 5 fF
     - 1,904
     - +0.87 ps, ``clk`` to ``ret_data[27]`` rise, late
   * - decision unit
     - SS
     - 80 ps, 10 fF
     - 1,904
     - +0.80 ps, ``clk`` to ``cor2_valid`` fall, late
   * - decision unit
     - FF
     - 40 ps, 5 fF
     - 1,904
     - +0.54 ps (ECO +0.53), ``clk`` to ``cor3_valid`` fall, late
   * - decision unit
     - FF
     - 80 ps, 10 fF
     - 1,904
     - +0.48 ps, ``clk`` to ``prf_rdata[27]`` rise, late

The bank has 492 clock-to-output, 354 setup and 354 hold arcs at each
corner and point, and the decision unit 880, 512 and 512. The worst arcs
are all late clock-to-output arcs on which the model is pessimistic. The
most optimistic arcs are the decision unit's late clock-to-output on
``ret_data[47]`` at SS (0.40 ps) and the bank's setup on a falling
``scan_en`` at SS (0.15 ps at the first point, 0.39 ps at the second). From
the base decision unit's log::

   check-partition-views: ok SS: 1904 arcs compared (880 clock_to_output, 512 hold, 512 setup), worst +0.87 ps at clock_to_output clk -> ret_data[27] rise
   check-partition-views: ok FF at 80 ps, 80 ps and 10 fF: 1904 arcs compared (880 clock_to_output, 512 hold, 512 setup), worst +0.48 ps at clock_to_output clk -> prf_rdata[27] rise
   check-partition-views: PASS aqm_decision: every compared view belongs to the routed database

On the release build, every view's digest matched its stamp, and every
DEF and GDS matched the partition's sign-off run. On the working build the
released decision units' GDS files did not match their runs, which were
older than the layouts that build last streamed, while the DEFs did. The
check then ties the views to the run by the DEF and prints the GDS as left
out, as check-handoff does for the top's GDS::

   check-partition-views: not compared: build/aqm_decision/final.gds cf131c36d455 has changed since the sign-off run, which read f4a5f1a127da; the views are tied to the run by the DEF alone

Left out
--------

The check prints each of these in every run:

- the clock-tree path, pulse-width and period arcs of each model
- the typical model, whose digest is checked only where the stamp lists it
  (the ECO's decision units)
- the abstract beyond its digest
- the models' SPEF against sign-off's own extraction
- a GDS streamed again since the sign-off run (the working build's two
  above)

No arc ended under a max-delay exception in either partition, so none was
printed and left unjudged.

Bad inputs
----------

``make check-partition-views-bad`` passed on the release build and in all
four configurations of the working build. The
copy of the decision unit's views has the SS setup arc of a rising
``res0_valid`` 10 ps slower and the FF model with the SS clock-to-output
tables. The check failed on both and on the spoiled copies against the
stamp::

   check-partition-views: FAIL arc SS setup clk -> res0_valid rise max: model -81.90 ps, routed -91.92 ps, +10.02 ps
   check-partition-views: FAIL arc FF clock_to_output clk -> cor0_data[0] fall min: model 401.08 ps, routed 224.96 ps, +176.12 ps
   check-partition-views: FAIL build/checks/partition_views/bad/views/aqm_decision_slow.lib differs from its line in the stamp build/aqm_decision/pnr/finish.done

All 880 FF clock-to-output arcs of the spoiled model failed, the early ones
162 to 256 ps late, which is how much hold the top would have lost sight of.

Not run
-------

Release 1.3's release run did not include this check.

The hand-off check after the move
---------------------------------

After its comparison moved into the shared module, ``make check-handoff
ECO=certain`` and ``make check-handoff-bad ECO=certain`` were run again
through make at commit ``288c04b`` on release 1.3's build, for both
revisions. Both passed with release 1.3's figures (worst 1.50 ps in the
base, 1.07 ps in the narrower top), and the bad case failed the check on
each of its faults.

Before that, ``scripts/check_handoff.py`` had been run by hand on the
working build's ``build/handoff/base-eco``. Its four arc tables were byte
for byte those of release 1.3's check, and it failed on one item, which is
not the views'::

   check-handoff: FAIL the sign-off run in build/signoff/lombok_aqm_eco reads FAIL, not PASS

That working build's whole ECO top runs failed ``levels`` on a bank GDS
streamed again after the bank's run (*ECO: a base of 1023 is certain*,
section Sign-off of the tops). Release 1.3's runs read PASS.
