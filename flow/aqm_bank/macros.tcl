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
set site 0.054
set pitch [expr { ceil($height / $grid) * $grid }]
set stack [expr { $pitch + $height }]
set lower [expr { floor(($core_bottom + ($core_top - $core_bottom - $stack) / 2) / $grid) * $grid }]
set upper [expr { $lower + $pitch }]

# Mirror the western column so that its pins face east
set west_x $core_left
set east_x [expr { floor(($core_right - $width) / $site) * $site }]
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
