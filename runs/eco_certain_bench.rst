Base-1023 ECO: bench, mutants and coverage
===========================================

Up to release 1.2 a profile segment gives ``min(base + slope term, 1024)``,
and ``base`` has 10 bits. A segment that starts at delay 0 therefore gives
at most 1023/1024 at delay 0, so a row written to drop every packet
(``start = 0``, ``base = 1023``, ``slope = 64``) still passes a packet
whenever the lane draws ``rnd[9:0] = 1023`` at that delay, as an enqueue
into an empty VOQ can give (*Lombok-AQM design review*, R7). The ECO makes a base of 1023
give 1024 at every delay of its segment, for drop and mark alike
(*Lombok-AQM interface*, section Profiles).

The RTL is frozen, so the change is the patch ``eco/certain.patch``, which
``make eco-source`` applies to copies in ``build/eco/src``. It holds three
parts:

- the probability stage takes a base of 1023 as certain, next to the sum's
  saturation;
- the reference model and the bench's probability function return 1024 for
  a chosen base of 1023;
- a twelfth bench run, ``+test=certain``.

The ECO's designs (``designs/aqm_decision_eco.json``,
``designs/lombok_aqm_eco.json``) read the patched RTL, bench and model. The
directed cases in ``tests/cases`` are unchanged: ``generate.py`` with the
patched model writes all four files byte for byte as committed, so none of
their expected results changes. The bench still reads them from the
project's ``tests/cases``.

The certain run
---------------

The run loads one row at a time into row 0, writes a seed into each lane
and sends one request to an empty VOQ of every lane. The seed is solved
from the lane's LFSR so that the first decision draws 1023 in the rnd bits
that the case names, and the first six cases are decided once more with a
random seed. A delay of exactly 0 comes from a 4,095-byte or empty packet
at the highest rate floor. Every verdict and delay is compared with the
row's probabilities.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - row at the request's delay
     - expected with rnd 1023
   * - drop row, mark row
     - every drop (mark) segment ``(0, 1023, 64)``
     - drop, mark
   * - drop tie, mark tie to base 1023
     - segments 0 and 1 (4 and 5) both start at 0, the higher one has base
       1023
     - drop, mark
   * - ties to base 1022
     - the same with the bases swapped, on both sides
     - accept
   * - drop at a later start
     - the chosen segment starts at 100 with base 1023, delay 100
     - drop
   * - base 1022 to base 511
     - ten rows of bases 1023 with one bit cleared, drop and mark
     - accept

That is 88 decisions, 20 of which draw 1023 where the probability is 1024.
The run takes 18,477 cycles, 0.84 s in the sign-off simulator.

Frozen RTL
----------

``make eco-certain-frozen`` builds the patched bench with the frozen RTL in
the simulator and runs ``+test=certain``. It passes only when the run fails,
each wrong verdict is the one that a probability of 1023 in place of 1024
gives, there are exactly as many as the run counts draws of 1023 under a
base of 1023, and the only other errors are the scoreboard's own on the
same decisions. At commit ``eaf9bcb`` (21 December 2026)::

   [18299] certain: 88 decisions checked, 20 of them draw 1023 where p is 1024
   ERROR cycle 1292: certain lane 0 drop row at delay 0: p_drop 1024, p_mark 0, rnd[9:0] 1023, rnd[19:10] 146: verdict 0, expected 2
   ERROR cycle 2627: certain lane 0 mark row at delay 0: p_drop 0, p_mark 1024, rnd[9:0] 438, rnd[19:10] 1023: verdict 0, expected 1
   40 errors
   BENCH FAIL
   eco-certain-frozen: PASS the certain run fails on the frozen RTL on exactly its 20 draws of 1023 under a base of 1023, and on nothing else

Every lane fails each of the five certain cases once, on its chosen draw,
and no random draw and no other case fails. ``make eco-certain-frozen-bad``
runs the same check on the patched RTL, where the run passes, and the check
fails there with ``FAIL the run did not fail: BENCH PASS``.

Patched RTL
-----------

``make function-aqm_decision_eco`` and ``make function-lombok_aqm_eco`` run
sign-off's lock, design and bench checks on the ECO designs. Both passed at
commit ``eaf9bcb`` (21 December 2026), with all twelve runs::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 331 s
   figures: bench_decision_rate=2 bench_departure_rate=1 bench_drop_fraction=0.48 bench_uncontended_latency_cycles=22 ...

The twelve runs took 15.2 s together, against the bench's 40 s, and the
rest of the bench check's time is the build.

Mutants and coverage
--------------------

Both run on the top's ECO configuration, with four jobs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.1
     - ECO, commit ``eaf9bcb``
   * - mutants, all
     - 26 of 30
     - 26 of 30 (86.7%)
   * - mutants, control
     - 18 of 20 (one more proved equivalent)
     - 18 of 20 (90%, one more proved equivalent)
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100% (845 of 845), 99.4% (325 of 327)
   * - bench runs
     - 11
     - 12

``make mutants-lombok_aqm_eco MUTANTS_JOBS=4`` passed in 880 s and
``make coverage-lombok_aqm_eco SIGNOFF_JOBS=4`` in 388 s. The same six
mutants survive as in the release runs: 7, 10, 11 and 14 of the 30, and 97
and 104 of the 20 in control logic. None lies in the decision unit's
probability stage, and the ECO changes none of their logic, so the reasons
of the release hold (*Top: constraints, hold ECO and whole sign-off runs*,
section Claims behind the surviving mutants), which gives none for 104.
The sweep aging run, added later, catches 104 (*ECO bench: the sweep aging
run*). The certain run is the run that catches six mutants of the draw, two
of them on the lane 2 LFSR's clock enable. The two branches left uncovered are
those of the release, the APB bridge's idle ``else`` and the reset
synchronizer's ``test_mode`` arm.

Sign-off's draw did not fall on the new term. Four changes of it were
therefore made in a scratch copy of the patched RTL, and each was run in
the certain run in the simulator: the constant 1023 with bit 0 inverted, the
``||`` turned into ``&&``, and bit 9 or bit 0 of the base held high in the
compare. With the first version of the run, which had no bases one bit
short of 1023, the bit 9 change (a base of 511 taken as certain) passed
both the certain and the ``lfsr`` runs. The ten rows of such bases were
added for it, and all four changes now fail the certain run.

Frozen tables
-------------

The four ECO configurations keep the released layout by their
``[frozen]`` tables. Each table was run with ``--only frozen`` on scratch
copies of its configuration whose final DEF was the released one, and on a
DEF with one inverter moved 0.216 um east.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - configuration
     - released DEF
     - one cell moved
   * - ``aqm_decision_eco``
     - PASS, 5 of 5
     - FAIL placement: ``_19237_`` (was 7.776 28.08, is 7.992 28.08)
   * - ``aqm_decision_narrow_eco``
     - PASS, 5 of 5
     - FAIL placement, the same cell
   * - ``lombok_aqm_eco``
     - PASS, 24 of 24
     - FAIL placement and base_layers: ``_11063_``
   * - ``lombok_aqm_narrow_eco``
     - PASS, 24 of 24
     - FAIL placement and base_layers: ``_11063_``

Sign-off refuses a start whose content is the final layout's::

   error run: frozen.start is the final layout itself

so the released DEF was given as a copy with one comment line added after
its header. The tops' ECO configurations name the released top DEF both as
the final layout and as the start, and their frozen check will therefore
fail the same way until the final DEF is one that the ECO's flow writes.

Not run
-------

- Gate-level simulation, equivalence, the RTL check and every layout check
  of the ECO, which need its netlist and layout.
- The claim checkers of the bench, which ``make check-claims`` binds into
  the frozen RTL only.
- Other seeds: the frozen RTL check and the four changes of the new term
  ran with the bench's default seed only.
