# Bank pin placement

source [file join [file dirname [info script]] .. pin_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] xMax] / double($dbu) }]

# Events, management requests, configuration, clock, reset and scan come from the north
place_pin_groups north M5 1.0 [expr { $width - 1.0 }] \
  {cfg_ {mg_valid mg_write mg_index mg_profile} {clk rst_n scan_} ev_ evc_}

# Management read-back leaves at the west end of the south edge and runs
# west in the middle channel to the register block
place_pin_groups south M5 {*}$::env(MANAGEMENT_PINS_UM) {{mg_done mg_rdata mg_ready}}

# Results leave to the decision lane below, and its credits and corrections
# return, in the window that the lane's own pins repeat
place_pin_groups south M5 {*}$::env(SPINE_PINS_UM) {res_ resc_ cor_}

check_all_pins_placed
