# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and M6 with a non-default rule, not on the
# platform's averaged layer mix, so take M5's values for them. M5 has about
# 19 ohm/um against the 51 that the platform assumes.
set_wire_rc -clock -layer M5
