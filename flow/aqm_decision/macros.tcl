# Decision unit macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the profile replicas by master, lane 0 first
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    lappend macros [list [$inst getName] $inst]
  }
}
if { [llength $macros] != 4 } {
  error "decision floorplan: expected 4 fakeram7_64x256, found [llength $macros]"
}
set macros [lsort -dictionary -index 0 $macros]

# Lane N lies under bank N, one lane pitch apart
set lane_pitch $::env(LANE_PITCH_UM)
set lane_width $::env(LANE_WIDTH_UM)
set core [$block getCoreArea]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set width [expr { [[[lindex $macros 0 1] getMaster] getWidth] / double($dbu) }]

# Put each replica at the east end of its lane, unturned, so that its pins
# face west into the lane's logic. The lowest 2.16 um step above the core's
# edge puts every pin on an M4 track and leaves no row under the macro.
# In x each replica stands on 0.108 um, common to the site and the M1 and
# M3 pitch, where the router reaches its edge pins cleanly.
set grid 2.16
set column_grid 0.108
set y [expr { ceil($core_bottom / $grid) * $grid }]
set index 0
foreach macro $macros {
  lassign $macro name inst
  set lane_end [expr { min($index * $lane_pitch + $lane_width, $core_right) }]
  set x [expr { floor(($lane_end - $width) / $column_grid) * $column_grid }]
  puts "decision floorplan: $name ends lane $index at ($x, $y)"
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
