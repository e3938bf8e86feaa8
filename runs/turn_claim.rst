The event lane's turn: a claim that catches control survivor 92
================================================================

Control mutant 92 of the top's sign-off draw survives every bench run. It
lies in bank 2's event lane turn logic (``rtl/aqm_bank_issue.sv``), in the
arm for pipe 0's turn: once pipe 0 is neither picked nor offered and pipe 1
is not picked, bit 1 of the next turn is stuck at 1. The turn then goes to
the departures' arm (2, or 3, which no stream owns) where it would stay with
pipe 0, go to a blocked pipe 1, or pass on from an issued departure.

Why the bench can't see it
--------------------------

A probe that counted, outside the bench, the cycles in which a bank's turn
logic takes the mutated branch with pipe 1 offered and blocked found them in
bank 2 in ``+test=order`` (10) and ``+test=reset`` (2), so the bench reaches
the mutated logic. Its effect is an order between a bank's streams: from the
departures' arm the lane takes a departure, then pipe 0, then pipe 1, where
it would have taken pipe 0, then pipe 1, then a departure. By reasoning,
departures take no result credit, and a blocked pipe 1 is given the turn
again, and then keeps it, as soon as pipe 0 issues, so pipe 1 loses at most
one returned credit to pipe 0 and its wait grows by at most one credit's
return. The Lombok-AQM interface (section Requests that
meet) leaves the counting order between the pipes, and between an enqueue
and a departure, free, and its bounds on waits are far above that. The
bench therefore has nothing to tell the mutant by.

Claim
-----

``aqm_claim_turn`` in ``tb/aqm_claims.sv`` is bound to ``aqm_bank_issue``,
so it checks all four banks in every run of ``make check-claims``. It holds
four assertions of the plan's round robin:

- ``turn_valid``: the turn names pipe 0, pipe 1 or the departures.
- ``turn_kept_blocked``: a stream that holds the turn and is offered but
  does not issue keeps the turn.
- ``turn_kept_idle``: a bank with nothing offered keeps its turn.
- ``turn_passed``: a stream that issues does not hold the turn in the next
  cycle.

All twelve bench runs passed with the assertions in place and none fired,
with the simulator alone at the commit that adds them. ``make
check-claims-bad`` gains a fourth break, ``+break=turn``: in ``+test=congest``
it forces bank 2's next turn to the departures for one edge while nothing is
offered and the turn is pipe 0's, and ``turn_kept_idle`` alone fails the run.

Mutant 92 itself was applied to a copy of the RTL (not committed), widened
to all four banks, and the twelve runs were made with the claims bound. Every
bench run still read BENCH PASS, and every run failed on the claims, bank 2
among the banks in each: ``turn_kept_idle`` in all twelve, ``turn_passed``
in four and ``turn_valid`` in two (``+test=order`` and ``+test=reset``).

Sign-off's own mutant count does not change: its bench leaves the claims out,
since its design check refuses a bench that reaches inside the design, and
it still counts 92 as a survivor (18 of 20 control mutants, above the bar of
70%).
