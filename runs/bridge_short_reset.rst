Release 2.1: a write that a short core reset met took effect
=============================================================

A core reset of a few nanoseconds that fell just after the setup edge of an
APB write let the write take effect, although the access completed with
``apb_pslverr``. The RTL changed in ``rtl/aqm_apb_core.sv`` and
``rtl/lombok_aqm.sv`` at commit ``634be02``. The design review holds the
fault as R23.

Fault
-----

The ``pclk`` side of the bridge decides to raise its request and to refuse
an access from the core-ready level through its two-flop synchronizer, a
view two ``pclk`` edges old. With ``rst_n`` falling just after the setup
edge and rising again a few nanoseconds later, the core side left reset
while the request was still low, so its WAIT_LOW state passed to IDLE. The
``pclk`` side then raised the request from its stale view, the core side
took it and performed the write while the engine initialized, and one edge
later the ``pclk`` side refused the access.

The reset run (``+test=reset``) now ends with ``sweep_short_reset_over_write``:
``rst_n`` falls at every nanosecond from 0.3 ns after the setup edge of a
write to the end of the write's span, for a pulse that steps through 0.5
to 25.5 ns, and after initialization the bench reads ``CONTROL``, or the
record's profile index for a ``RECORD_PROFILE`` write to local index 0 of
each bank in turn. Whatever the access's outcome, the reset must have
undone it. The run was made with the simulator alone on the RTL before the
change (``d343ae9``)::

   ERROR cycle 48928: CONTROL reads 0x00000071 after a write of 0x00000071 that rst_n met 0.3 ns after its setup edge for 0.5 ns (write pslverr 1)
   ...
   reset: write of 0x004: 61 attempts, 31 completed normally, 30 with apb_pslverr, 6 left an effect after initialization
   ERROR cycle 67755: VOQ 0's profile index reads 37 after a RECORD_PROFILE write that rst_n met 0.3 ns after its setup edge for 0.5 ns (write pslverr 1)
   ...
   reset: write of 0x084: 72 attempts, 32 completed normally, 40 with apb_pslverr, 6 left an effect after initialization
   BENCH FAIL

The six of each kind had ``rst_n`` fall 0.3 to 12.3 ns after the setup edge
for 0.5 to 11.5 ns, and each completed with ``apb_pslverr``.

Mend
----

After a core reset the core side now leaves WAIT_LOW only once the top's
running flag is set and the request is low. A request that the ``pclk``
side raises from its stale view waits there, and the ``pclk`` side refuses
the access once its view shows the core not ready, which it does through
the whole initialization. On ``634be02`` the same run gave::

   reset: write of 0x004: 61 attempts, 31 completed normally, 30 with apb_pslverr, 0 left an effect after initialization
   reset: write of 0x084: 72 attempts, 32 completed normally, 40 with apb_pslverr, 0 left an effect after initialization
   BENCH PASS

and the other eleven runs passed with the simulator alone as well.

The ``pclk`` side's other decisions that read the same level were checked
by reasoning, not by a new run. A normal finish needs the synchronized
acknowledge, which the core side raises only for an access it performed
while running, before the reset, and the interface lets such an access
complete normally. The first decision of an access, in its first access
cycle, reads the level as it stood at the access's setup edge, so a
refusal then means that the access started before the readies rose, or
within one ``pclk`` cycle of it, where the interface lets the access
complete either way.

Layouts and sign-off
--------------------

The mend lies in the top. A clean clone at ``634be02`` synthesized every
level and built both revisions' layouts. The bank and the decision unit
came out as release 2.0's, DEF and timing views byte for byte, and both
tops were laid out again. The top's synthesized netlist has 10,341 cells,
one fewer than release 2.0's. The release run of commit ``aaf5eb8``
signed off all five runs with ``--release`` and passed every project check
on both revisions (``runs/release.rst``, section Release 2.1). Against
release 2.0, the base top's setup slack at SS fell from +64.2 to +28.5 ps
and its FF hold rose from +5.1 to +17.3 ps; the narrower top's setup fell
from +96.6 to +43.1 ps. Both stay met, and no cause beyond the new
placement was traced.
