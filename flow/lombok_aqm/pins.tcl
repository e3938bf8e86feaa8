# Top pin placement

source [file join [file dirname [info script]] .. pin_groups.tcl]

# Place the groups of one window from geometry.py: edge, layer, from, to
proc place_window { window groups } {
  lassign $window edge layer from to
  place_pin_groups $edge $layer $from $to $groups
}

# Requests enter the northern half of the west edge and decisions leave
# from the southern half, next to the ingress and return logic
place_window $::env(PINS_REQ) {req0_ req1_}
place_window $::env(PINS_DEC) {dec0_ dec1_}

# Departures enter at the western end of the south edge
place_window $::env(PINS_DEP) {dep_}

# APB, clocks, resets and scan enter at the western part of the north edge
place_window $::env(PINS_APB) {{pclk presetn} apb_ {clk rst_n} {scan_en test_mode} scan_in scan_out}

check_all_pins_placed

# Hold north and south pins within 88% of the narrower outline's width,
# and the east edge free of pins, so both revisions keep every position
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set limit [expr { round($::env(PIN_LIMIT_UM) * $dbu) }]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set east [expr { [$box xMax] >= [$die xMax] }]
  set north_south [expr { [$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax] }]
  if { $east || ($north_south && [$box xMax] > $limit) } {
    error "top pins: [$bterm getName] lies beyond the western $::env(PIN_LIMIT_UM) um or on the east edge"
  }
}
puts "top pins: every north and south pin within $::env(PIN_LIMIT_UM) um, none on the east edge"
