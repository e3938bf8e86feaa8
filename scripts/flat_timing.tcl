# Flat timing across the hierarchy, one mode and one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set report $::env(FLAT_REPORT)
puts "flat-timing: $mode at $corner"

# Read the kit's cells in every flavour, then the macros' typical views
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeram7_64x256.lib

# Link the top over every level's netlist. The top's comes first, so that a
# partition's own netlist takes the place of any stub of it.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top
puts "flat-timing: $top linked flat, [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics, then each partition's into every copy of it
set annotated 0
foreach {level spef} $::env(FLAT_SPEF) {
  if {$level eq $top} {
    read_spef $spef
    incr annotated
    continue
  }
  set copies [get_cells -filter "ref_name == $level" *]
  if {[llength $copies] == 0} {
    puts "flat-timing: FAIL no instance of $level in $top"
    exit 1
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $spef
    incr annotated
  }
}
puts "flat-timing: $annotated parasitics files read"

# Apply the top's constraints for the mode. After the clock tree, the port
# budgets count from the registers' mean arrival, so the SDC must see the
# tree as built.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate the typical-only macro views as the partitions' own constraints do,
# because the top's constraints never see the macros
foreach sdc $::env(FLAT_PARTITION_SDCS) {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      puts "flat-timing: from [file tail $sdc]: $line"
      eval $line
    }
  }
  close $file
}

# Report the worst paths of each kind
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report.hold.rpt
report_parasitic_annotation -report_unannotated > $report.parasitics.rpt
check_setup -verbose > $report.check_setup.rpt

# Count loaded nets without parasitics. A driver with no load, such as an
# unused input or a full adder's carry output that feeds only its own cell's
# sum, has nothing to annotate. A tie cell has no input, so its
# output never switches and extraction may leave its net out; count those
# apart.
if {$annotated > 0} {
  set file [open $report.parasitics.rpt]
  set missing {}
  set ties 0
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set cell [get_cells -quiet -of_objects $driver]
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 0} {
          incr ties
          continue
        }
      }
    }
    if {$driver eq ""} {
      lappend missing $name
      continue
    }
    set loads 0
    set owner [get_cells -quiet -of_objects $driver]
    foreach pin [get_fanout -from $driver -pin_levels 1 -flat] {
      if {[get_full_name $pin] eq [get_full_name $driver]} {
        continue
      }
      if {$owner ne "" && [get_cells -quiet -of_objects $pin] eq $owner} {
        continue
      }
      incr loads
    }
    if {$loads > 0} {
      lappend missing $name
    }
  }
  close $file
  puts "flat-timing: $ties tie-cell outputs without parasitics left out, since they never switch"
  puts "flat-timing: UNANNOTATED [llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"
}

# Give the figures in ns, one line each. The kit's Liberty counts picoseconds.
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat-timing: RESULT %s %s setup %.4f tns %.4f hold %.4f tns %.4f" $mode $corner \
  [expr {$setup / 1000.0}] [expr {$setup_tns / 1000.0}] [expr {$hold / 1000.0}] [expr {$hold_tns / 1000.0}]]
