# Functional ECO on the routed decision unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDITS)

proc find_instance {block name} {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  return $net
}

proc report_timing_state {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  foreach {kind check scene} {max setup slow min hold slow max setup fast min hold fast} {
    puts [format "eco: %s, %s %s wns %.2f ps tns %.2f ps" $label $check $scene \
      [sta::worst_slack -$kind -scene $scene] [sta::total_negative_slack -$kind -scene $scene]]
  }
}

# Time the released layout
report_timing_state "before"

# Build the global routes that the incremental router starts from
global_route -start_incremental

# Add the copied cells and their nets
set touched {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set library_cell [$db findMaster $master]
  if { $library_cell eq "NULL" } {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  foreach {pin net_name} $pins {
    set net [find_net $block $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  lappend added $inst
}
puts "eco: [llength $added] cells added"

# Move the loads of each replaced net to its new driver
foreach move $eco_moves {
  lassign $move from to loads
  set old_net [find_net $block $from]
  set new_net [find_net $block $to]
  foreach {inst_name pin} $loads {
    set iterm [[find_instance $block $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend touched $old_net $new_net
  puts "eco: [expr {[llength $loads] / 2}] loads moved from $from to $to"
}

# Take out the cells that drive nothing any more
foreach name $eco_removed {
  set inst [find_instance $block $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend touched $net
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}
puts "eco: [llength $eco_removed] cells removed"

# Drop the nets left without pins
set kept {}
foreach net [lsort -unique $touched] {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    puts "eco: net [$net getName] left empty and removed"
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
set touched $kept

# Map each row's occupied spans, fill cells apart
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set first_row [lindex [lsort -integer [lmap row $rows {lindex [$row getOrigin] 1}]] 0]
set spans [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set fill [expr {[string match {FILLER*} $master_name] || [string match {DECAP*} $master_name]}]
  set box [$inst getBBox]
  set y [expr {$first_row + (([$box yMin] - $first_row) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend spans $y [list [$box xMin] [$box xMax] $fill $inst]
  }
}

# Place each new cell on the free or filled sites nearest its pins, taking
# out only the fill cells that it covers, so that no other cell moves
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst ne $inst && [$other_inst isPlaced] } {
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if { $count == 0 } {
    error "eco: [$inst getName] has no placed neighbour"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set removed_fill {}
foreach inst $added {
  lassign [pin_centre $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  foreach row $rows {
    lassign [$row getOrigin] row_x y
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if { $dy > 20000 } {
      continue
    }
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set blocked {}
    if { [dict exists $spans $y] } {
      foreach span [dict get $spans $y] {
        if { ![lindex $span 2] && [lindex $span 1] > $row_x && [lindex $span 0] < $row_end } {
          lappend blocked [lrange $span 0 1]
        }
      }
    }
    set blocked [lsort -integer -index 0 $blocked]
    lappend blocked [list $row_end $row_end]

    # Walk the gaps between blocking cells
    set gap_start $row_x
    foreach span $blocked {
      lassign $span low high
      set gap_end [expr {min($low, $row_end)}]
      if { $gap_end - $gap_start >= $width } {
        set x [expr {$target_x - $width / 2}]
        set x [expr {max($gap_start, min($x, $gap_end - $width))}]
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        if { $x < $gap_start } {
          incr x $site_width
        }
        if { $x + $width <= $gap_end } {
          set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if { $best_cost eq "" || $cost < $best_cost } {
            set best [list $x $y $row]
            set best_cost $cost
          }
        }
      }
      set gap_start [expr {max($gap_start, $high)}]
    }
  }
  if { $best eq "" } {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best x y row
  set left $x
  set right [expr {$x + $width}]

  # Take out the fill cells under the new cell
  set remaining {}
  foreach span [dict get $spans $y] {
    lassign $span low high fill other
    if { $fill && $low < $right && $high > $left } {
      lappend removed_fill [$other getName]
      odb::dbInst_destroy $other
    } else {
      lappend remaining $span
    }
  }
  lappend remaining [list $left $right 0 $inst]
  dict set spans $y $remaining
  $inst setOrient [$row getOrient]
  $inst setLocation $left $y
  $inst setPlacementStatus PLACED
  puts "eco: placed [$inst getName] [[$inst getMaster] getName] at ([expr {$left / 1000.0}], [expr {$y / 1000.0}]) um, [format %.2f [expr {$best_cost / 1000.0}]] um from its pins"
}
puts "eco: [llength $removed_fill] fill cells taken out"
set fill_log [open $::env(ECO_FILL_LIST) w]
puts $fill_log [join $removed_fill \n]
close $fill_log

# Join the supplies, fill the sites left over and check the rows
global_connect
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Route the changed nets again from scratch
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route"
set net_log [open $::env(ECO_NET_LIST) w]
foreach net $touched {
  puts $net_log [$net getName]
}
close $net_log
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Time the result as before
report_timing_state "after"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
