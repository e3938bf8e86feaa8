CI time
=======

``make ci`` was timed twice through ``.ci/run``, each time in a fresh clone
with an empty home folder and held to 8 of the machine's 15 cores with
``taskset``. The first run was at commit ``fe9da1b``, with
``CI_PARALLEL=4``, ``SIGNOFF_JOBS=2`` and 4 jobs for the top's function
run. The second was at commit ``08aeda2`` with the defaults that
``.ci/run`` now takes from the 8 cores it sees: 5 checks at once, 2 jobs
each and 6 for the mutants. Both runs passed.

Cause
-----

At ``fe9da1b`` the top's bench, coverage and mutants were checked in one
sign-off run. That run builds the plain, coverage and mutated benches one
after another within its own jobs, so the mutated bench began to compile
only at about 620 s, was ready at 890 s, and its mutant runs ended CI at
1,436 s. Every other check had ended by 477 s. The mutated bench compiles
in about 5 minutes whenever it starts, so the wait cost more than the
build itself::

   1436 PASS  bench        15 of 15 items passed, 903 s
   1436 PASS  coverage     3 of 3 items passed, 910 s
   1436 PASS  mutants      2 of 2 items passed, 1433 s

Fix
---

The top's function run now holds lock, design and bench, and coverage and
mutants each have a sign-off run of their own, with its own output folder
(``build/signoff/lombok_aqm.coverage`` and ``lombok_aqm.mutants``). The
mutants are listed first in ``CI_CHECKS`` and get ``MUTANTS_JOBS`` jobs,
which ``.ci/run`` sets to the cores less two. All five bench builds then
start at once, and the constraint checks, synthesis and the bank's
placement follow as the bank and decision benches end. No check was
dropped and the bench is unchanged. ``.ci/run`` also stamps each line
with the seconds since the start. Make prints a check's lines when it
ends, so the stamp is that check's end time.

Results
-------

Start and end are seconds from the start of ``make ci``, taken from the
stamped logs and the times of each run's files in ``build/``.

.. list-table::
   :header-rows: 1

   * - check
     - before (s)
     - after (s)
   * - top's mutants
     - 1 to 1,435, in the top's run
     - 0 to 738
   * - top's coverage
     - 1 to 1,435, in the top's run
     - 0 to 356
   * - top's lock, design and bench
     - 1 to 1,435
     - 0 to 323
   * - bank's lock, design and bench
     - 1 to 326
     - 0 to 321
   * - decision unit's lock, design and bench
     - 1 to 330
     - 0 to 312
   * - synthesis of the three levels
     - 0 to 17
     - 312 to 326
   * - bank floorplan and global placement
     - 234 to 267
     - 326 to 369
   * - bank equivalence
     - 268 to 275
     - 370 to 381
   * - early checks of the bank
     - 276 to 477
     - 370 to 554
   * - early checks of the decision unit
     - 18 to 147
     - 324 to 454
   * - early checks of the top
     - 148 to 233
     - 328 to 442
   * - checks on bad inputs
     - 0 to 6
     - 313 to 318
   * - whole ``make ci``
     - 1,436
     - 739

The mutants now set the end of CI alone: about 325 s to build the mutated
bench and 413 s of mutant runs and proofs at 6 jobs. Every other check
ends by 554 s. The second run used 4,314 s of user time, or 5.9 cores on
average, and the machine's load average stayed between 2.4 and 13.3
(median 7.9) while it ran. The first run's load was not logged, but other
sign-off runs were active on the machine at the time, and the load average
was 8 to 10 at its start and near its end.

What was not checked
--------------------

Each configuration was timed once, so the spread between runs is not
known. The lock check was not applicable in both clones, because no lock
list stood beside them, and it was not exercised here. The mutant verdicts
of the two runs were the same: 2 of 2 items passed, with the same six
survivors. CI on its own service and on more than 8 cores was not timed
after the change.

A later clean clone at commit ``2483a27``, which adds the claim checkers
(``make check-claims``) to CI, passed ``.ci/run`` with an empty HOME in
851 s. It ran beside the base and narrower tops' whole sign-off runs, at
lower priority, with four checks at once, 2 jobs each and 4 for the
mutants. That clone stood beside the lock list, and each lock check
passed.

Later run
---------

At commit ``f26575b``, a fresh clone's ``.ci/run`` with an empty home folder
and all 15 cores (5 checks at once, 2 jobs each, 13 for the mutants), with
nothing else running on the machine, passed in 692 s. It includes the model
arc raise's own case, ``make check-model-arcs-bad``, which ended at 361 s.

With the ECO
------------

The ECO adds to CI the bench of both ECO designs, the top's mutants and
coverage on the patched RTL, the certain run on the frozen RTL with its
bad-input case, and the GDS replacement's bad-input case. At commit
``4cfa926`` a fresh clone's ``.ci/run`` with an empty home folder passed in
1,237 s, with 5 checks at once, 2 jobs each and 6 jobs for each of the two
mutant runs. It ran beside two whole sign-off runs of the ECO's decision
units, so the time is longer than the machine alone would give. The ECO's
mutants started after the released top's and ended CI, 815 s after their
own start.

With the sweep aging run
------------------------

The aging run stands as an extra bench of the ECO top, which sign-off's
coverage and mutant checks build and run apart from the design's bench. At
commit ``2a6a608`` a fresh clone's ``.ci/run`` with an empty home folder,
held to 8 cores with ``taskset`` and nothing else running, passed in
1,458 s, with 5 checks at once, 2 jobs each and 6 jobs for each mutant
run::

    392 PASS  coverage     3 of 3 items passed, 389 s
    892 PASS  mutants      2 of 2 items passed, 888 s
   1265 PASS  mutants      2 of 2 items passed, 868 s
   1458 PASS  coverage     3 of 3 items passed, 918 s
   1458 ci: passed

The released top's coverage ended at 392 s and its mutants at 892 s, the
ECO top's mutants at 1,265 s. The ECO top's coverage, 388 s before the
aging run in a working build (``runs/eco_certain_bench.rst``), took 918 s
with the aging run's bench built apart, and ended CI.
This is past the 20 minutes that the project aims at, and well under the
limit of CI.

Release 2.0
-----------

With the ECO gone from main, CI checks the design's own bench, whose
twelfth run is the certain run and whose congestion run holds the sweep
aging checks, and adds the spare checks on the bank's global placement and
the certain run on release 1.2's probability stage. At commit ``6eeccc8`` a
fresh clone's ``.ci/run`` with an empty home folder, held to 8 cores with
``taskset``, passed in 586 s, with 5 checks at once, 2 jobs each and 6
jobs for the mutants::

    249 PASS  bench        16 of 16 items passed, 247 s
    299 PASS  coverage     3 of 3 items passed, 297 s
    586 PASS  mutants      2 of 2 items passed, 584 s
    586 ci: passed

Two whole sign-off runs of the partitions ran on the other cores
meanwhile, so the machine alone would be a little faster. The top's
mutants end CI, well within the project's 20 minutes.

At commit ``ac5767c``, with the sign-off record renewed and nothing else
running, a fresh clone's ``.ci/run`` with an empty home folder, held to 8
cores, passed in 503 s.

At commit ``a4e4b2d`` (release 2.0 and its records), on a quiet machine, a
fresh clone's ``.ci/run`` with an empty home folder, held to 8 cores,
passed in 604 s. The bench's storm and reset sweep lengthen the top's
mutant runs, which still end CI::

    604 PASS  mutants      2 of 2 items passed, 602 s
    604 ci: passed

At commit ``eb6e908`` (release 2.1, its records and the turn claim), on a
quiet machine, a fresh clone's ``.ci/run`` with an empty home folder, held
to 8 cores, passed in 518 s. The top's mutant runs still end CI::

    518 PASS  mutants      2 of 2 items passed, 516 s
    518 ci: passed
