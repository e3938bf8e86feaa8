# Top scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Place roughly for wire length alone, since every pin is fixed and the
# flow skips this step, then stitch by where the flops lie
global_placement -skip_io -density [place_density_with_lb_addon]

proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    lassign [net_driver $net] kind driver
    if { $kind eq "port" } {
      return $driver
    }
    if { $kind eq "none" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc centre { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

proc flop_location { inst } {
  centre [$inst getBBox]
}

proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

# Remove a net and the buffers and ties that only fed it
proc remove_dangling { net } {
  while { $net ne "NULL" && ![has_loads $net] } {
    lassign [net_driver $net] kind driver
    set next "NULL"
    if { $kind eq "pin" } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|HB|TIE)} $master] } {
        break
      }
      if { [string match BUF* $master] || [string match HB* $master] } {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Order flops in bands of rows from north to south, alternating direction
proc serpentine { flops band } {
  set entries {}
  foreach inst $flops {
    lassign [flop_location $inst] x y
    lappend entries [list $inst $x $y [expr { int(floor($y / $band)) }]]
  }
  set ordered {}
  set east 1
  set bands [lsort -integer -decreasing -unique [lmap entry $entries { lindex $entry 3 }]]
  foreach key $bands {
    set row [lsearch -all -inline -index 3 $entries $key]
    set row [lsort -real -index 1 $row]
    if { !$east } {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 0]
    }
    set east [expr { !$east }]
  }
  return $ordered
}

proc nearest { flops point } {
  lassign $point px py
  set best ""
  set best_distance 1e30
  foreach inst $flops {
    lassign [flop_location $inst] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Sort the scan flops by clock, and find the control flops with a reset
# (valid, ready and credit bits), which close the chains. Their values stay
# known once reset has acted, where a reset data register can take unknown
# data from a partition on the next edge, so every scan output is known.
set members [dict create clk {} pclk {}]
set reset_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { $clock ni {clk pclk} } {
    error "top scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend members $clock $inst
  if { [regexp {(valid|ready|credit)[^.]*\$_SDFF} [$inst getName]] } {
    dict lappend reset_flops $clock $inst
  }
  set si [$inst findITerm SI]
  if { [$si getNet] ne "NULL" } {
    $si disconnect
  }
}

# Each clk chain takes partition chains in this order. A chain of the
# decision unit is half again as long as a bank's, so the bank chains go
# in pairs and the top's own flops fill the four shorter chains.
set plan {
  0 {{u_decision 0}}
  1 {{u_decision 1}}
  2 {{u_bank0 0} {u_bank0 1}}
  3 {{u_bank1 0} {u_bank1 1}}
  4 {{u_bank2 0} {u_bank2 1}}
  5 {{u_bank3 0}}
  6 {{u_bank3 1}}
}
set filled {6 5 1 0}

# Choose each chain's closing flop nearest the last partition it leaves
set closing [dict create]
set free_reset [dict get $reset_flops clk]
dict for {chain parts} $plan {
  lassign [lindex $parts end] name index
  set iterm [[$block findInst $name] findITerm "scan_out\[$index\]"]
  set flop [nearest $free_reset [centre [$iterm getBBox]]]
  if { $flop eq "" } {
    error "top scan: no clk flop with a reset is left to close chain $chain"
  }
  dict set closing $chain $flop
  set free_reset [lsearch -all -inline -not -exact $free_reset $flop]
}
set scan_out_7 [lindex [[$block findBTerm "scan_out\[7\]"] getBPins] 0]
set flop [nearest [dict get $reset_flops pclk] [centre [$scan_out_7 getBBox]]]
if { $flop eq "" } {
  error "top scan: no pclk flop with a reset closes chain 7"
}
dict set closing 7 $flop

# Cut the other clk flops into slices from north to south for the filled
# chains, the northern ones for the chains that run east to bank 3
set closers [dict values $closing]
set rest {}
foreach inst [dict get $members clk] {
  if { $inst ni $closers } {
    lappend rest [list $inst [lindex [flop_location $inst] 1]]
  }
}
set rest [lmap entry [lsort -real -decreasing -index 1 $rest] { lindex $entry 0 }]
set slices [dict create]
set count [llength $filled]
for { set index 0 } { $index < $count } { incr index } {
  set first [expr { $index * [llength $rest] / $count }]
  set last [expr { ($index + 1) * [llength $rest] / $count - 1 }]
  dict set slices [lindex $filled $index] [serpentine [lrange $rest $first $last] 5.4]
}
dict for {chain parts} $plan {
  if { ![dict exists $slices $chain] } {
    dict set slices $chain {}
  }
}
set pclk_rest [lsearch -all -inline -not -exact [dict get $members pclk] [dict get $closing 7]]
dict set slices 7 [serpentine $pclk_rest 5.4]
dict set plan 7 {}

# Join a net to a scan input: a flop's SI or a partition's scan_in, whose
# tie from the RTL goes
proc join_input { net iterm } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    remove_dangling $old
  }
  $iterm connect $net
}

proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain: scan_in, the top's flops, the partitions with a
# lockup latch behind each, the closing flop, scan_out. Each latch is
# clocked by the top's clk and opens in the low phase, so a partition's
# late internal clock can't race the next register.
set clock_net [[$block findBTerm clk] getNet]
set latches 0
foreach chain [lsort -integer [dict keys $plan]] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach inst [dict get $slices $chain] {
    join_input $net [$inst findITerm SI]
    set net [output_net [$inst findITerm QN] "scan_q_[$inst getName]"]
    incr length
  }
  foreach part [dict get $plan $chain] {
    lassign $part name index
    set partition [$block findInst $name]
    join_input $net [$partition findITerm "scan_in\[$index\]"]
    set scan_out [$partition findITerm "scan_out\[$index\]"]
    set net [output_net $scan_out "scan_out_${name}_$index"]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${name}_$index"]
    lassign [centre [$scan_out getBBox]] x y
    $latch setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block "scan_lockup_${name}_${index}_q"]
    [$latch findITerm Q] connect $net
    incr latches
  }
  set flop [dict get $closing $chain]
  join_input $net [$flop findITerm SI]
  set net [output_net [$flop findITerm QN] "scan_q_[$flop getName]"]
  incr length

  # Move the scan output onto the chain's last net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if { $old ne $net } {
    $port disconnect
    $port connect $net
    if { $old ne "NULL" } {
      remove_dangling $old
    }
  }
  set names [lmap part [dict get $plan $chain] { join $part . }]
  puts "top scan: chain $chain has $length top flops and partition chains {$names}, closed by [$flop getName]"
}

# Tie the latches to the supplies
global_connect

# Every scan flop must now be on a chain
set loose 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL" } {
    incr loose
  }
}
if { $loose > 0 } {
  error "top scan: $loose scan flops are on no chain"
}
puts "top scan: 8 chains stitched with $latches lockup latches"
