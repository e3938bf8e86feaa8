# Macro clock pins on the register tree

# Disconnect every macro pin on the clock port's net and remember it, so
# that the tree builder balances the registers alone and doesn't put the
# macros on a tree of their own with a different latency
proc detach_macro_clocks { } {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set ::macro_clock_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  if { [llength $::macro_clock_pins] == 0 } {
    error "macro clocks: no macro pin on [$clock_net getName]"
  }
  puts "macro clocks: [llength $::macro_clock_pins] macro clock pins taken off [$clock_net getName]"
}

# Follow a clock net back to the clock port through buffers and inverters;
# a net behind a clock gate or any other cell is not a plain leaf
proc ungated_clock_net { net root } {
  while { $net ne $root } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      return 0
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" || $input eq "NULL" } {
      return 0
    }
    set net $input
  }
  return 1
}

# Give each macro a clock buffer of its own beside its clock pins, fed from
# the net that feeds the nearest ungated leaf buffer of the register tree.
# The macro then sits at the depth of the registers' clock pins, and the
# leaf keeps its own load: hung on the leaf net directly, the macro's pin
# and wire slowed the edges at the leaf's registers to 85 ps at typical.
proc attach_macro_clocks { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm clk] getNet]

  set leaves {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" || $net eq $root || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { [ungated_clock_net $net $root] } {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lappend leaves [list $driver $x $y]
    }
  }
  if { [llength $leaves] == 0 } {
    error "macro clocks: the register tree has no ungated leaf net"
  }

  # Group the saved pins by macro
  set pins [dict create]
  foreach entry $::macro_clock_pins {
    lassign $entry name pin
    dict lappend pins $name $pin
  }

  set index 0
  dict for {name names} $pins {
    set macro [$block findInst $name]
    lassign [[$macro findITerm [lindex $names 0]] getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf driver x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $driver
        set best_distance $distance
      }
    }
    set feed ""
    foreach iterm [$best getITerms] {
      if { [$iterm isInputSignal] } {
        set feed [$iterm getNet]
      }
    }

    # Place the new buffer outside the macro's halo, level with its pins;
    # the legalizer that follows repair moves it to a free site. It is the
    # tree's smallest buffer, sized for the macro's own clock pins: a copy
    # of a mid-tree leaf's BUFx8 drew enough current at the row end beside
    # the macro to break the bank's share of the drop.
    set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
    if { $master eq "NULL" } {
      error "macro clocks: no master $::env(MACRO_CLOCK_BUFFER)"
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $feed
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    foreach pin $names {
      [$macro findITerm $pin] connect $net
    }
    set box [$macro getBBox]
    set halo [expr { round(3.0 * $dbu) }]
    if { [$macro getOrient] eq "MY" } {
      set x [expr { [$box xMax] + $halo }]
    } else {
      set x [expr { [$box xMin] - $halo - [$master getWidth] }]
    }
    $buffer setLocation $x [expr { $pin_y - $pin_y % round(0.27 * $dbu) }]
    $buffer setPlacementStatus PLACED
    puts [format "macro clocks: %s {%s} on %s, a %s fed from %s" $name $names [$net getName] \
      [$master getName] [$feed getName]]
    incr index
  }
  global_connect
}
