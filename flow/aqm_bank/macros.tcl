# Bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the register files by master
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend macros [list [$inst getName] $inst]
  }
}
if { [llength $macros] != 4 } {
  error "bank floorplan: expected 4 fakeregfile_128x64, found [llength $macros]"
}
set macros [lsort -dictionary -index 0 $macros]

set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set master [[lindex $macros 0 1] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# Stack two macros per column, centred, with both origins on a 2.16 um grid.
# That grid is common to the rows (0.27) and the M4 tracks (0.048), so every
# macro pin lies on a track in either orientation.
set grid 2.16
set column_grid 0.108
set pitch [expr { ceil($height / $grid) * $grid }]
set stack [expr { $pitch + $height }]
set lower [expr { floor(($core_bottom + ($core_top - $core_bottom - $stack) / 2) / $grid) * $grid }]
set upper [expr { $lower + $pitch }]

# Mirror the western column so that its pins face east. Both columns stand
# on 0.108 um in x, common to the site and the M1 and M3 pitch.
set west_x $core_left
set east_x [expr { floor(($core_right - $width) / $column_grid) * $column_grid }]

set slots [list \
  [list $west_x $upper MY] \
  [list $west_x $lower MY] \
  [list $east_x $upper R0] \
  [list $east_x $lower R0]]

foreach macro $macros slot $slots {
  lassign $macro name inst
  lassign $slot x y orientation
  puts "bank floorplan: $name at ($x, $y) $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep M3 and M5 off a strip along the eastern column's pin edge, from
# 0.3 um outside to 0.2 um inside, so that every pin there is reached by
# an M4 wire along its own track. The pins are 24 nm squares 24 nm from the
# macro's M4 supply bars; a via dropped onto one needs an M4 patch for the
# layer's least area, which the router adds on the pin's east side and so
# into the bars. The first routes left about 650 such shorts and spacing
# faults along that edge, and none along the mirrored western column.
set tech [ord::get_db_tech]
foreach macro $macros {
  set inst [lindex $macro 1]
  if { [$inst getOrient] ne "R0" } {
    continue
  }
  set box [$inst getBBox]
  set outside [expr { round(0.3 * $dbu) }]
  set inside [expr { round(0.2 * $dbu) }]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr { [$box xMin] - $outside }] [$box yMin] [expr { [$box xMin] + $inside }] [$box yMax]
  }
  puts "bank floorplan: M3 and M5 kept off the pin edge of [lindex $macro 0]"
}
