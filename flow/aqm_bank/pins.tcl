# Bank pin placement

source [file join [file dirname [info script]] .. pin_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] xMax] / double($dbu) }]

# Events, management, configuration, clock, reset and scan come from the north
place_pin_groups north M5 1.0 [expr { $width - 1.0 }] \
  {cfg_ mg_ {clk rst_n scan_} ev_ evc_}

# Results leave to the decision lane below, and its credits and corrections return
place_pin_groups south M5 1.0 [expr { $width - 1.0 }] \
  {res_ resc_ cor_}

check_all_pins_placed
