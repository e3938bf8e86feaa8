# Decision unit pin placement

source [file join [file dirname [info script]] .. pin_groups.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr { [$die yMax] / double($dbu) }]
set channel $::env(BANK_CHANNEL_UM)
set bank [expr { ([$die xMax] / double($dbu) - 3 * $channel) / 4 }]

# Each lane takes its bank's results and returns credits and corrections
# straight below the bank's own pins, which sit in the same order and
# spacing on the bank's south edge
for { set index 0 } { $index < 4 } { incr index } {
  set from [expr { $index * ($bank + $channel) + 1.0 }]
  set to [expr { $index * ($bank + $channel) + $bank - 1.0 }]
  place_pin_groups north M5 $from $to [list res$index resc$index cor$index]
}

# Decisions leave and profile access arrives on the west edge, next to the
# top's return queues and register block
place_pin_groups west M4 1.0 [expr { $height - 1.0 }] \
  {{clk rst_n scan_} ret_ prf_}

check_all_pins_placed
