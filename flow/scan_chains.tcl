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
    if { $placed } {
      set members [order_by_location $members 5.4]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      error "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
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
