# Synthesis of one level with gatesyn
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR [NAME=VALUE ..]
# The words after OUT_DIR override parameters of the level's top module.

lassign $argv level out_dir
set overrides [lrange $argv 2 end]
if {$level ni {aqm_bank aqm_decision lombok_aqm} || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl aqm_bank|aqm_decision|lombok_aqm OUT_DIR \[NAME=VALUE ..\]"
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
puts "synth: $level into $out_dir"

# Read the SS libraries, LVT first so that its picoseconds and femtofarads set the units
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $kit/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]
}
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Read the RVT cells that the design names: the clock gate of the wrapper and the ports' driver
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [glob $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]

# Read the macros' typical views last
set macros [dict get {aqm_bank fakeregfile_128x64 aqm_decision fakeram7_64x256 lombok_aqm {}} $level]
foreach macro $macros {
  read_liberty $kit/$macro.lib
}

# Map to LVT only, with no fractional drives, no plain flip-flop that lacks a
# scan twin, and no inferred clock gate, latch or negative-edge register
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity, so that
# equivalence and the sign-off RTL check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with the partitions left as black boxes at the top
set files {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
    lappend files $line
  }
}
close $list
set options [list -top $level]
foreach override $overrides {
  lappend options -parameter $override
}
if {$level eq "lombok_aqm"} {
  lappend options -blackbox aqm_bank -blackbox aqm_decision
}
read_rtl {*}$options {*}$files
link_design

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -quiet *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Time against the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
set_thread_count 4
synthesize -stages $out_dir/stages

# Write the netlist and its reports
write_netlist $out_dir/$level.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
write_register_record -flat $out_dir/registers.tsv
report_results
