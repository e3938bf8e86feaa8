# Decision unit pin placement

source [file join [file dirname [info script]] .. pin_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr { [$die yMax] / double($dbu) }]
lassign $::env(SPINE_PINS_UM) spine_from spine_to

# Each lane takes its bank's results and returns credits and corrections
# straight below the bank's own pins, in the same window, order and spacing
for { set index 0 } { $index < 4 } { incr index } {
  set offset [expr { $index * $::env(LANE_PITCH_UM) }]
  place_pin_groups north M5 [expr { $offset + $spine_from }] [expr { $offset + $spine_to }] \
    [list res$index resc$index cor$index]
}

# Decisions leave and profile access arrives on the west edge, next to the
# top's return queues and register block
place_pin_groups west M4 1.0 [expr { $height - 1.0 }] \
  {{clk rst_n scan_} ret_ prf_}

check_all_pins_placed
