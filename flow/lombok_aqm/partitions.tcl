# Partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placements [dict create]
foreach {name x y} $::env(PARTITION_PLACEMENTS) {
  dict set placements $name [list $x $y]
}

# Find the hardened partitions by master
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master in {aqm_bank aqm_decision} } {
    lappend partitions [$inst getName]
  }
}
set expected [lsort [dict keys $placements]]
if { [lsort $partitions] ne $expected } {
  error "top floorplan: partitions [lsort $partitions], expected $expected"
}

# Place each one unturned at its place in the block geometry
foreach name $expected {
  lassign [dict get $placements $name] x y
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  if { $placed_x != round($x * $dbu) || $placed_y != round($y * $dbu) } {
    error "top floorplan: $name landed at ($placed_x, $placed_y), off ($x, $y)"
  }
  puts "top floorplan: $name ([[$inst getMaster] getName]) at ($x, $y) R0"
}

# Keep logic out of the east strip of the base outline, which holds only
# the grid and is given up in the narrower revision. Its rows are cut at
# the narrower core's east edge, so that no tap or filler stands there.
set die [$block getDieArea]
set core [$block getCoreArea]
set narrow [expr { round($::env(NARROW_WIDTH_UM) * $dbu) }]
set east [expr { $narrow - ([$die xMax] - [$core xMax]) }]
if { [$die xMax] > $narrow } {
  set trimmed 0
  foreach row [$block getRows] {
    if { [[$row getBBox] xMax] <= $east } {
      continue
    }
    lassign [$row getOrigin] x y
    set sites [expr { ($east - $x) / [$row getSpacing] }]
    set fields [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] $sites [$row getSpacing]]
    odb::dbRow_destroy $row
    if { $sites > 0 } {
      odb::dbRow_create $block {*}$fields
    }
    incr trimmed
  }
  puts "top floorplan: $trimmed rows end at [expr { $east / double($dbu) }] um, east strip kept free of logic"
}
