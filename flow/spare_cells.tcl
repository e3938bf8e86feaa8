# Spare cell groups

# Groups stand on a hexagonal grid over the rows and the placed logic,
# each the mix in SPARE_CELLS and one tie cell on two abutting rows. The grid's reach is
# the limit less the group's own half width and an allowance for
# legalization and repair, which move logic cells after this point.
global logic segments rows_at keepouts reach half_width
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set move_allowance_um 3.0

# Look up the masters, the tie cell first
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if { $tie_master eq "NULL" } {
  error "spares: no tie cell $::env(SPARE_TIE_CELL)"
}
set members [list [list $tie_master tie]]
set index 0
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    error "spares: no master $name"
  }
  lappend members [list $master $index]
  incr index
}

# Split the group between two rows of nearly equal width
set total 0
foreach member $members {
  incr total [[lindex $member 0] getWidth]
}
set lower {}
set upper {}
set lower_width 0
foreach member $members {
  set width [[lindex $member 0] getWidth]
  if { $lower_width + $width <= $total / 2 || $lower eq {} } {
    lappend lower $member
    incr lower_width $width
  } else {
    lappend upper $member
  }
}
set upper_width [expr { $total - $lower_width }]
set half_width [expr { max($lower_width, $upper_width) / 2.0 }]
set reach [expr { $::env(SPARE_REACH_UM) * $dbu - $half_width - $move_allowance_um * $dbu }]
puts [format "spares: %d cells and a tie cell a group, %.2f um wide on two rows, grid reach %.2f um" \
  [expr { [llength $members] - 1 }] [expr { 2 * $half_width / $dbu }] [expr { $reach / $dbu }]]

# Find the clock that spare flops join
set clock_port [$block findBTerm clk]
if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
  error "spares: no clock net on port clk"
}
set clock_net [$clock_port getNet]

# Keep out of macros with their halos and of hard blockages
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      lappend keepouts [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
    } else {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Index the rows by their bottom edge
set segments {}
array unset rows_at
foreach row [$block getRows] {
  set box [$row getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
  lappend segments $entry
  lappend rows_at([$box yMin]) $entry
}

# Collect the logic cells' centres. Cells that global placement left over
# a macro are legalized onto rows later, which the row samples cover.
set logic {}
set over_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set inside 0
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set inside 1
      break
    }
  }
  if { $inside } {
    incr over_macros
  } else {
    lappend logic [list $x $y]
  }
}
set cell_count [llength $logic]

# Sample every fourth row every 2 um as well, since the tree, repair and
# legalization later put cells where global placement left none
set core [$block getCoreArea]
set step [expr { 2 * $dbu }]
set samples 0
foreach segment $segments {
  lassign $segment left bottom right top row
  if { (($bottom - [$core yMin]) / ($top - $bottom)) % 4 != 0 } {
    continue
  }
  set y [expr { ($bottom + $top) / 2 }]
  for { set x [expr { $left + $step / 2 }] } { $x < $right } { incr x $step } {
    set inside 0
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      lappend logic [list $x $y]
      incr samples
    }
  }
}
puts "spares: $cell_count logic cells and $samples row samples to cover, $over_macros cells over macros left to the samples"

# Find the row that covers a span, or nothing
proc row_under { bottom left right } {
  global rows_at
  if { ![info exists rows_at($bottom)] } {
    return {}
  }
  foreach entry $rows_at($bottom) {
    lassign $entry x0 y0 x1 y1 row
    if { $x0 <= $left && $x1 >= $right } {
      return $row
    }
  }
  return {}
}

# Move a point to the nearest pair of rows that holds a whole group
proc nearest_slot { x y } {
  global segments keepouts half_width
  set best {}
  set best_distance inf
  foreach segment $segments {
    lassign $segment left bottom right top row
    if { $right - $left < 2 * $half_width } {
      continue
    }
    set slot_x [expr { min(max($x, $left + $half_width), $right - $half_width) }]
    set distance [expr { hypot($slot_x - $x, $top - $y) }]
    if { $distance >= $best_distance } {
      continue
    }
    set span_left [expr { $slot_x - $half_width }]
    set span_right [expr { $slot_x + $half_width }]
    set above [row_under $top $span_left $span_right]
    if { $above eq {} } {
      continue
    }
    set blocked 0
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if { $span_right > $kx0 && $span_left < $kx1 && $top + ($top - $bottom) > $ky0 && $bottom < $ky1 } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      set best [list $slot_x $top $row $above]
      set best_distance $distance
    }
  }
  return $best
}

# List the logic cells a slot reaches
proc reached { slot } {
  global logic reach
  lassign $slot sx sy
  set cells {}
  set index 0
  foreach cell $logic {
    lassign $cell cx cy
    if { abs($cx - $sx) <= $reach && abs($cy - $sy) <= $reach && hypot($cx - $sx, $cy - $sy) <= $reach } {
      lappend cells $index
    }
    incr index
  }
  return $cells
}

# Lay the hexagonal grid over the core, each point moved onto rows
set pitch_x [expr { sqrt(3.0) * $reach }]
set pitch_y [expr { 1.5 * $reach }]
set slots {}
set line 0
for { set y [expr { [$core yMin] + $reach / 2.0 }] } { $y < [$core yMax] + $reach / 2.0 } { set y [expr { $y + $pitch_y }] } {
  set offset [expr { ($line % 2) * $pitch_x / 2.0 }]
  for { set x [expr { [$core xMin] + $offset }] } { $x < [$core xMax] + $pitch_x / 2.0 } { set x [expr { $x + $pitch_x }] } {
    set slot [nearest_slot [expr { min($x, [$core xMax]) }] [expr { min($y, [$core yMax]) }]]
    if { $slot ne {} } {
      lappend slots $slot
    }
  }
  incr line
}

# Keep the grid points that serve logic, dropping any that land on another
set kept {}
set served {}
foreach slot $slots {
  lassign $slot sx sy
  set duplicate 0
  foreach other $kept {
    lassign $other ox oy
    if { hypot($ox - $sx, $oy - $sy) < $reach / 4.0 } {
      set duplicate 1
      break
    }
  }
  if { $duplicate } {
    continue
  }
  set cells [reached $slot]
  if { [llength $cells] > 0 } {
    lappend kept $slot
    lappend served $cells
  }
}
puts "spares: [llength $slots] grid points on rows, [llength $kept] reach logic"

# Add a slot at each point that no grid point reaches
set covered [lrepeat [llength $logic] 0]
foreach cells $served {
  foreach index $cells {
    lset covered $index 1
  }
}
set added 0
set stranded 0
for { set index 0 } { $index < [llength $logic] } { incr index } {
  if { [lindex $covered $index] } {
    continue
  }
  set slot [nearest_slot {*}[lindex $logic $index]]
  if { $slot eq {} } {
    error "spares: no pair of rows holds a group near point $index"
  }
  lassign $slot sx sy
  set duplicate 0
  foreach other $kept {
    lassign $other ox oy
    if { hypot($ox - $sx, $oy - $sy) < $reach / 4.0 } {
      set duplicate 1
      break
    }
  }
  if { $duplicate } {
    lset covered $index 1
    incr stranded
    continue
  }
  set cells [reached $slot]
  if { [lsearch -exact -integer $cells $index] < 0 } {
    lappend cells $index
    incr stranded
  }
  lappend kept $slot
  lappend served $cells
  foreach cell $cells {
    lset covered $cell 1
  }
  incr added
}
puts "spares: $added slots added where the grid left logic out of reach"
if { $stranded > 0 } {
  puts "spares: $stranded points lie beyond reach of every row position, each given its nearest slot"
}

# Drop slots whose logic other slots reach as well, last added first
set counts [lrepeat [llength $logic] 0]
foreach cells $served {
  foreach index $cells {
    lset counts $index [expr { [lindex $counts $index] + 1 }]
  }
}
set dropped 0
for { set slot_index [expr { [llength $kept] - 1 }] } { $slot_index >= 0 } { incr slot_index -1 } {
  set needed 0
  foreach index [lindex $served $slot_index] {
    if { [lindex $counts $index] == 1 } {
      set needed 1
      break
    }
  }
  if { !$needed } {
    foreach index [lindex $served $slot_index] {
      lset counts $index [expr { [lindex $counts $index] - 1 }]
    }
    set kept [lreplace $kept $slot_index $slot_index]
    set served [lreplace $served $slot_index $slot_index]
    incr dropped
  }
}
puts "spares: $dropped slots dropped as redundant, [llength $kept] groups"

# Place a group's members along one row from its left edge
proc place_members { block members group row left } {
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin y
  set x [expr { $origin + int(floor(($left - $origin) / double($site))) * $site }]
  set created {}
  foreach member $members {
    lassign $member master suffix
    set inst [odb::dbInst_create $block $master spare_g${group}_${suffix}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    lappend created $inst
  }
  return $created
}

# Find the placement regions, since legalization moves every cell that
# is not in a region's group out of it
set regions {}
foreach region_group [$block getGroups] {
  set region [$region_group getRegion]
  if { $region eq "NULL" } {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region_group]
  }
}

# Place each group, tie every input and join flops to the clock. A group
# that stands in a region joins the region's group.
set group 0
set created 0
set in_regions 0
foreach slot $kept {
  lassign $slot sx sy lower_row upper_row
  set tie_net [odb::dbNet_create $block spare_g${group}_tie_lo]
  set insts [concat \
    [place_members $block $lower $group $lower_row [expr { $sx - $lower_width / 2.0 }]] \
    [place_members $block $upper $group $upper_row [expr { $sx - $upper_width / 2.0 }]]]
  foreach region $regions {
    lassign $region x0 y0 x1 y1 region_group
    if { $sx - $half_width >= $x0 && $sx + $half_width <= $x1 && $sy > $y0 && $sy < $y1 } {
      foreach inst $insts {
        $region_group addInst $inst
      }
      incr in_regions
      break
    }
  }
  foreach inst $insts {
    set master [$inst getMaster]
    set sequential [regexp {^(SDF|DFF)} [$master getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$master getType] ne "CORE" } {
        $iterm connect $tie_net
      } elseif { [$iterm isInputSignal] && $sequential && [[$iterm getMTerm] getName] eq "CLK" } {
        $iterm connect $clock_net
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }

    # Keep combinational spares from repair. Flops stay free, because the
    # tree builder refuses a sink it may not touch, and so do the tie cells
    # and their nets, because a tie net under dont_touch kept repair from
    # its flavour swaps across the whole level and doubled its hold buffers.
    if { !$sequential && [$master getType] eq "CORE" } {
      $inst setDoNotTouch 1
    }
    if { [$master getType] eq "CORE" } {
      incr created
    }
  }
  incr group
}
global_connect
puts "spares: $in_regions groups joined a placement region's group"
puts [format "spares: %d spare cells in %d groups, %.2f%% of the logic cells" \
  $created $group [expr { 100.0 * $created / ($cell_count + $over_macros) }]]
