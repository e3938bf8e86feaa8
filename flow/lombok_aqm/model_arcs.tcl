# Port arcs of the routed top, timed at one operating point of the model
#
# The timing model that write_timing_model writes can leave out a path that
# the timer itself follows (Tools, section Timing models). This
# session times every port arc the way the model holds it, at the point
# that MODEL_CLOCK_SLEW, MODEL_DATA_SLEW and MODEL_LOAD give, and writes one
# ARC line for each path end found. scripts/raise_model_arcs.py then raises
# the model where it is more optimistic than these figures.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner [lindex $::env(CORNERS) 0]
set out [open $::env(ARCS_OUT) w]
puts $out "# port arcs of $::env(DESIGN_NAME) at the $corner corner, ps"
puts $out "# point: clock slew $::env(MODEL_CLOCK_SLEW) ps, data slew $::env(MODEL_DATA_SLEW) ps, load $::env(MODEL_LOAD) fF"

# The clocks and their ports, and the data inputs
set clocks {}
set clock_port_names {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_port_names [get_full_name $source]
  }
}
set clock_ports [get_ports $clock_port_names]
set inputs {}
foreach port [all_inputs] {
  if { [lsearch -exact $clock_port_names [get_full_name $port]] < 0 } {
    lappend inputs $port
  }
}
set_input_transition $::env(MODEL_DATA_SLEW) $inputs
set_input_transition $::env(MODEL_CLOCK_SLEW) $clock_ports
set_load $::env(MODEL_LOAD) [all_outputs]

proc arc_line { kind pin related edge limit seconds end } {
  puts $::out [format "ARC %s %s %s %s %s %.3f %s" $kind $pin $related $edge $limit [expr { $seconds * 1.0e12 }] $end]
}

# Setup and hold of each input against each clock, launched at the clock's
# edge: the data's arrival less the capture clock's arrival, plus the
# check's own time. Paths that end under a path delay exception are marked,
# since their figures ignore the clock's latency.
set lines 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach clock $clocks {
    foreach edge { rise fall } {
      set_input_delay -$edge 0 -clock $clock $port
      foreach path [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
        set capture [$path target_clk]
        if { $capture eq "NULL" || [get_name $capture] ne $clock || [$path is_unconstrained] } {
          continue
        }
        set end [get_full_name [$path pin]]
        if { [$path is_path_delay] } {
          set end "exception:$end"
        }
        set arrival [$path data_arrival_time]
        set latency [$path target_clk_delay]
        if { [$path min_max] eq "max" } {
          arc_line setup $name $clock $edge max [expr { $arrival - $latency + [$path margin] }] $end
        } else {
          arc_line hold $name $clock $edge min [expr { $latency - $arrival + [$path margin] }] $end
        }
        incr lines
      }
      unset_input_delay -$edge -clock $clock $port
    }
  }
}

# The model's delay arcs are not derated, and its early arcs from an input
# ignore the hold exceptions on it
unset_timing_derate
unset_path_exceptions -hold -from $inputs

# Inputs to the outputs that they reach without a register
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge { rise fall } {
    set_input_delay -$edge 0 $port
    foreach limit { max min } {
      foreach path [find_timing_paths -${edge}_from $port -to [all_outputs] -unconstrained -path_delay $limit \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set output_edge [string map { ^ rise v fall } [$path end_transition]]
        arc_line combinational [get_full_name [$path pin]] $name $output_edge $limit [$path data_arrival_time] $edge
        incr lines
      }
    }
    unset_input_delay -$edge $port
  }
}

# Each clock to every output, late and early
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock $clocks {
    foreach edge { rise fall } {
      foreach limit { max min } {
        foreach path [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -unconstrained \
                        -path_delay $limit -group_path_count 1 -endpoint_path_count 1] {
          arc_line clock_to_output $name $clock $edge $limit [$path data_arrival_time] -
          incr lines
        }
      }
    }
  }
}
puts $out "# end: $lines arcs"
close $out
puts "model arcs: $lines arcs of $::env(DESIGN_NAME) at the $corner corner in $::env(ARCS_OUT)"
