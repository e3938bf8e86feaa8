# Scan flop swap and chain stitching

# Replace every plain rising-edge flop by the scan flop of the same drive,
# under the same name. Both have QN only, so the function keeps its
# polarity. The new flop's SE goes to scan_en; SI is joined when the chains
# are stitched. The database can't swap masters whose pins differ, so each
# flop is rebuilt.
proc swap_to_scan_flops { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour] } {
      continue
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if { $twin eq "NULL" } {
      error "scan: no scan flop for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if { $net ne "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  foreach inst [$block getInsts] {
    if { [regexp {^DFF} [[$inst getMaster] getName]] } {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# Order flops for one chain: down the western half in rows of the given
# height, alternating direction, then up the eastern half, so that the chain
# starts and ends near the north edge where its ports are.
proc order_by_location { flops band } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set entries {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend entries [list $inst [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  set entries [lsort -real -index 1 $entries]
  set half [expr { [llength $entries] / 2 }]
  set ordered {}
  foreach part [list [lrange $entries 0 [expr { $half - 1 }]] [lrange $entries $half end]] \
    direction {down up} {
    set rows [dict create]
    foreach entry $part {
      dict lappend rows [expr { int(floor([lindex $entry 2] / $band)) }] $entry
    }
    set keys [lsort -integer [dict keys $rows]]
    if { $direction eq "down" } {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if { !$east } {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend ordered [lindex $entry 0]
      }
      set east [expr { !$east }]
    }
  }
  return $ordered
}

# Flops that the synchronous reset sets to a known value. The reset
# register's output is held asserted, scan off, and a flop counts when its
# D input is then constant and its clock is the ungated clock port.
proc reset_flops { } {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set asserted {}
  foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "D" && [regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
      lappend asserted [sta::db_to_sta_pin [$inst findITerm QN]]
    }
  }
  if { [llength $asserted] == 0 } {
    error "scan: no register captures rst_n"
  }

  # rst_n low leaves QN of its register high
  foreach pin $asserted {
    set_case_analysis 1 $pin
  }
  set found {}
  foreach inst [scan_flops] {
    if { [[$inst findITerm CLK] getNet] ne $clock_net } {
      continue
    }
    set value [sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm D]]]
    if { $value eq "0" || $value eq "1" } {
      lappend found $inst
    }
  }
  foreach pin $asserted {
    unset_case_analysis $pin
  }
  puts "scan: [llength $found] flops on the ungated clock take a value from the synchronous reset"
  return $found
}

# Move the flop with a synchronous reset that lies nearest the scan output
# to the chain's end, so that scan_out is known once reset has acted in
# functional mode. Port registers are passed over to keep their nets short.
proc end_on_reset_flop { members resettable scan_out chain } {
  lassign [bterm_location $scan_out] port_x port_y
  set best -1
  set best_distance 0
  set index 0
  foreach inst $members {
    if { [dict exists $resettable $inst] && ![drives_port $inst] } {
      lassign [$inst getLocation] x y
      set distance [expr { abs($x - $port_x) + abs($y - $port_y) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if { $best < 0 } {
    error "scan: chain $chain holds no flop with a synchronous reset"
  }
  set inst [lindex $members $best]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "scan: chain $chain ends on [$inst getName], [format %.1f [expr { $best_distance / double($dbu) }]] um from [$scan_out getName]"
  return [concat [lreplace $members $best $best] [list $inst]]
}

# Whether a flop drives a functional port, directly or through the
# inverter that restores its polarity. A scan output from an earlier stitch
# doesn't count.
proc drives_port { inst } {
  set net [[$inst findITerm QN] getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]] } {
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      if { ![string match "scan_out*" [$bterm getName]] } {
        return 1
      }
    }
  }
  return 0
}

proc bterm_location { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Join scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k] for each chain.
# Flops are split west to east by location, or by name while unplaced.
proc stitch_scan_chains { chains } {
  set block [ord::get_db_block]
  set flops [scan_flops]
  if { [llength $flops] < $chains } {
    error "scan: [llength $flops] scan flops for $chains chains"
  }

  set placed 1
  foreach inst $flops {
    if { ![$inst isPlaced] } {
      set placed 0
      break
    }
  }

  # Free every SI and each scan output
  foreach inst $flops {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
  }

  # Split the flops into chains of nearly equal length
  if { $placed } {
    set resettable [dict create]
    foreach inst [reset_flops] {
      dict set resettable $inst 1
    }
    set dbu [$block getDbUnitsPerMicron]
    set entries {}
    foreach inst $flops {
      lappend entries [list $inst [lindex [$inst getLocation] 0]]
    }
    set flops {}
    foreach entry [lsort -integer -index 1 $entries] {
      lappend flops [lindex $entry 0]
    }
  } else {
    set entries {}
    foreach inst $flops {
      lappend entries [list $inst [$inst getName]]
    }
    set flops {}
    foreach entry [lsort -dictionary -index 1 $entries] {
      lappend flops [lindex $entry 0]
    }
  }
  set total [llength $flops]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $total / $chains }]
    set last [expr { ($chain + 1) * $total / $chains - 1 }]
    set members [lrange $flops $first $last]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      error "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
    }
    if { $placed } {
      set members [end_on_reset_flop [order_by_location $members 5.4] $resettable $scan_out $chain]
    }
    set net [$scan_in getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $qn connect $net
      }
    }
    connect_scan_output $scan_out $net
    puts "scan: chain $chain has [llength $members] flops"
  }
}

# Move a scan output port onto the last flop's net, and remove the tie cell
# that held it low in the RTL.
proc connect_scan_output { bterm net } {
  set old [$bterm getNet]
  if { $old eq $net } {
    return
  }
  $bterm disconnect
  $bterm connect $net
  if { $old eq "NULL" } {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
    odb::dbNet_destroy $old
  }
}
