Router faults along the bank's eastern register files
=====================================================

The first detailed route of the bank left 644 violations, and every one of
them lay on the pin edge of the two eastern register files (x = 51.9 um).
The mirrored western column, whose pins face east, routed clean. The
router's summary named the place::

   Violations left: 344 Metal Spacing on M4, 150 Short on M4, 99 Lef58EolKeepOut on M4, ...
     24 at ( 51.88 64.85 ) - ( 51.99 66.19 ): pins or wires hemmed in by obstructions or supply wires
     20 at ( 51.89 72.24 ) - ( 51.99 73.42 ): pins or wires hemmed in by obstructions or supply wires

Diagnosis
---------

The shorts were between pin nets and the macro's own VDD and VSS bars on
M4, for example ``net:_04733_ net:VSS`` at x = 51.888 to 51.913 um. The
``fakeregfile_128x64`` pins are 24 nm squares whose inner edge lies 24 nm
from those bars. Where the router reached a pin with a via from M5, the
M4 under the via needed a patch for the layer's least area, and the patch
went east of the via, into the macro and onto a bar (the routed net
carried ``RECT ( 11 -12 61 12 )`` at the pin). In the western column the
same patch lands outside the macro, which is why only the eastern column
failed. The access points themselves were right: the pin centre, with
access from the west.

Two other explanations were tried first and dropped, because the fault
count did not move: the column's x on an odd site (half an M3 pitch off),
and both columns' pins on the same M4 tracks. Router options that spread
wires off the tracks or keep vias in pins gave 681 and 679 violations.

Fix
---

The bank's macro script now puts a routing obstruction on M3 and M5 along
the eastern column's pin edge, from 0.3 um outside to 0.2 um inside the
macro. With no via possible on or next to a pin, each pin is reached by an
M4 wire along its own track, long enough to need no patch. The obstruction
is dropped before the final DEF is written.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - violations after detailed route
   * - first route
     - none
     - 644
   * - eastern column on 0.108 um
     - x snapped to the M3 pitch
     - 692
   * - eastern column one track up
     - pins off the western pins' tracks
     - 693
   * - router options
     - wires off track, vias kept in pins
     - 681, 679
   * - pin edge strip
     - M3 and M5 kept off the pin edge
     - 0

The strip was first tried on the saved global route and then put into the
floorplan. The full rebuild routed with no violation, and its timing at
the end was setup +51.3 ps at SS, hold +28.5 ps at SS and +7.5 ps at FF.
The decision unit's replicas, whose pins are 36 nm wide and 96 nm from
their bars, need no strip.
