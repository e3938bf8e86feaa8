# M7 reservation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

# Read the M7 track pattern
set tracks [$block findTrackGrid $layer]
lassign [$tracks getGridPatternX 0] origin count step
set half_width [expr { [$layer getWidth] / 2 }]

# Block a fixed third of every period of tracks over the whole die. Each
# blockage covers exactly the reserved wires, so a top wire on the next
# track keeps the minimum spacing to them.
set period $::env(M7_PERIOD_TRACKS)
set first $::env(M7_RESERVED_FIRST)
set reserved $::env(M7_RESERVED_TRACKS)
set blockages 0
for { set start $first } { $start < $count } { incr start $period } {
  set last [expr { min($start + $reserved, $count) - 1 }]
  set left [expr { max($origin + $start * $step - $half_width, [$die xMin]) }]
  set right [expr { min($origin + $last * $step + $half_width, [$die xMax]) }]
  odb::dbObstruction_create $block $layer $left [$die yMin] $right [$die yMax]
  incr blockages
}
puts "M7 reservation: $blockages blockages, tracks $first to [expr { $first + $reserved - 1 }] of every $period"
