# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain rising-edge flop for the scan flop of the same drive and
# flavour, under the same name. Both have QN only, so polarity is kept.
# Synchronizer first stages stay plain flops off the chains, so that nothing
# but the foreign signal reaches them. The asynchronously cleared reset
# synchronizers and core ready are other cells and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour] } {
    continue
  }
  set name [$inst getName]
  if { [string match {*_sync.first_stage*} $name] } {
    lappend kept $name
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if { $twin eq "NULL" } {
    error "top scan: no scan flop for $master"
  }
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

# Fail on any other plain flop, which would be a register left off the chains
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF} $master] && [$inst getName] ni $kept
       && ![string match {DFFASRHQN*} $master] } {
    lappend plain "[$inst getName] ($master)"
  }
}
if { [llength $plain] > 0 } {
  error "top scan: [llength $plain] flops have no scan twin: [lrange $plain 0 4]"
}
puts "top scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain"
