# Checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Read the constraints as written, noting each query that finds nothing.
# The flow's own copy of them has such queries already dropped.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename $query ::checked_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
if { [llength $::unmatched] > 0 } {
  lappend failures "[llength $::unmatched] constraint queries match nothing: [lrange $::unmatched 0 4]"
}
puts "global place check: constraints read, [llength $::unmatched] queries match nothing"

# Find endpoints without timing, unclocked registers and loops
if { ![check_setup -verbose] } {
  lappend failures "the constraints leave endpoints, clocks or ports untimed"
}
puts "global place check: constraint gaps looked for"

# Check each macro: fixed, inside the core, unrotated, overlapping nothing
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    lappend failures "macro $name is turned ([$inst getOrient])"
  }
  foreach other $boxes {
    lassign $other other_name left bottom right top
    if { [$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax] } {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "global place check: [llength $boxes] macros checked"

# Check that every supply pin is on its net and that each grid holds
# together; cells are not on their rows yet, so only the grid is traced
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $loose] > 0 } {
  lappend failures "[llength $loose] supply pins are unconnected: [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "$net is not one connected grid: $message"
  }
}
puts "global place check: supplies checked, [llength $loose] loose pins"

# Keep the netlist for equivalence and the layout for the early sign-off
estimate_parasitics -placement
puts "global place check: setup wns [format %.1f [sta::worst_slack -max]] ps"
write_verilog -remove_cells {TAPCELL*} $::env(GLOBAL_PLACE_NETLIST)
write_def $::env(GLOBAL_PLACE_DEF)

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "global place check: FAIL $failure"
  }
  error "global place check: [llength $failures] failures"
}
puts "global place check: pass"
