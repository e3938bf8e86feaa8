# Pin placement by port prefix

# Return the ports whose names start with one of the prefixes, in bit order
proc ports_with_prefix { prefixes } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if { [string match "${prefix}*" $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Place groups of ports along one edge between two positions in microns.
# Each group gets a stretch in proportion to its pin count, with a gap of
# eight tracks between groups, and its pins evenly spread on the layer's
# tracks. An empty group is an error, since every prefix names real ports.
proc place_pin_groups { edge layer_name from to groups } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set track_grid [$block findTrackGrid $layer]
  if { $edge eq "north" || $edge eq "south" } {
    lassign [$track_grid getGridPatternX 0] origin count step
  } else {
    lassign [$track_grid getGridPatternY 0] origin count step
  }
  set step_um [expr { $step / double($dbu) }]
  set origin_um [expr { $origin / double($dbu) }]

  set members {}
  set total 0
  foreach group $groups {
    set ports [ports_with_prefix $group]
    if { [llength $ports] == 0 } {
      error "pin placement: no port matches $group"
    }
    lappend members $ports
    incr total [llength $ports]
  }
  set gap [expr { 8 * $step_um }]
  set span [expr { $to - $from - $gap * ([llength $groups] - 1) }]
  set pitch [expr { $span / $total }]
  if { $pitch < 2 * $step_um } {
    error "pin placement: $total pins do not fit on the $edge edge between $from and $to um"
  }

  set position $from
  foreach ports $members {
    foreach port $ports {
      set coordinate [expr { $position + $pitch / 2 }]
      set track [expr { round(($coordinate - $origin_um) / $step_um) }]
      set coordinate [expr { $origin_um + $track * $step_um }]
      switch $edge {
        north { set location [list $coordinate [expr { [$die yMax] / double($dbu) }]] }
        south { set location [list $coordinate [expr { [$die yMin] / double($dbu) }]] }
        west { set location [list [expr { [$die xMin] / double($dbu) }] $coordinate] }
        east { set location [list [expr { [$die xMax] / double($dbu) }] $coordinate] }
      }
      place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
      set position [expr { $position + $pitch }]
    }
    set position [expr { $position + $gap }]
  }
  puts "pin placement: $total pins on the $edge edge ($layer_name), pitch [format %.3f $pitch] um"
}

# Fail if any port was left without a place
proc check_all_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ne "NONE" } {
        set placed 1
      }
    }
    if { !$placed } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    error "pin placement: no place for [join $missing {, }]"
  }
}
