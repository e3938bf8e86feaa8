# Port timing of the routed top, one corner

set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set out [open $::env(HANDOFF_MEASURES) w]
puts "handoff-timing: $top at $corner"

# Read the kit's cells in every flavour, then the partitions and macros
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}

# Link the routed netlist and annotate its parasitics
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
puts "handoff-timing: linked, [llength [get_cells *]] instances"

# Drive every port at the operating point that the models are read at
set clock_names {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact [lmap clock_port $clock_ports {get_full_name $clock_port}] [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set_input_transition $::env(HANDOFF_DATA_SLEW) $data_inputs
set_input_transition $::env(HANDOFF_CLOCK_SLEW) $clock_ports
set_load $::env(HANDOFF_LOAD) [all_outputs]
set seconds_to_ps 1.0e12

proc record {kind pin related edge limit value end} {
  puts $::out [format "MEASURE %s %s %s %s %s %.3f %s" $kind $pin $related $edge $limit [expr {$value * $::seconds_to_ps}] $end]
}

# Take each input to every clock's registers alone, launched at the clock's
# edge. The margin leaves out the clock period and uncertainty, as a
# model's setup and hold arcs do.
set count 0
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach clock $clock_names {
    foreach edge {rise fall} {
      set_input_delay -$edge 0 -clock $clock $port
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
        set target [$path_end target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock || [$path_end is_unconstrained]} {
          continue
        }
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set check [$path_end margin]
        set end [get_full_name [$path_end pin]]
        if {[$path_end is_path_delay]} {
          set end "exception:$end"
        }
        if {[$path_end min_max] eq "max"} {
          record setup $name $clock $edge max [expr {$arrival - $latency + $check}] $end
        } else {
          record hold $name $clock $edge min [expr {$latency - $arrival + $check}] $end
        }
      }
      unset_input_delay -$edge -clock $clock $port
    }
  }
  incr count
  if {$count % 50 == 0} {
    puts "handoff-timing: $count of [llength $data_inputs] inputs to registers"
  }
}

# Time the delay arcs without derating. A model's delay arcs are written
# underated, because the integrating timer derates them as it does any cell
# arc, while its check arcs hold the derated paths already.
unset_timing_derate

# Drop the exceptions from the inputs, which hide the early paths from the
# reset pins, because a model's early arcs ignore them
unset_path_exceptions -hold -from $data_inputs

# Time each input to the outputs it reaches without a register
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set_input_delay -$edge 0 $port
    foreach limit {max min} {
      foreach path_end [find_timing_paths -${edge}_from $port -to [all_outputs] -unconstrained -path_delay $limit \
                          -group_path_count 1000 -endpoint_path_count 1] {
        record combinational [get_full_name [$path_end pin]] $name [string map {^ rise v fall} [$path_end end_transition]] $limit \
          [$path_end data_arrival_time] $edge
      }
    }
    unset_input_delay -$edge $port
  }
}
puts "handoff-timing: inputs to outputs done"

# Time each clock to every output, late and early
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock $clock_names {
    foreach edge {rise fall} {
      foreach limit {max min} {
        foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -unconstrained \
                            -path_delay $limit -group_path_count 1 -endpoint_path_count 1] {
          record clock_to_output $name $clock $edge $limit [$path_end data_arrival_time] -
        }
      }
    }
  }
}
puts "handoff-timing: clocks to outputs done"
close $out
puts "handoff-timing: DONE"
