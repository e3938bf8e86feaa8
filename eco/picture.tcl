# Close-up of the ECO's cells

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# Frame the added cells of one probability unit, with a margin
set cells {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ECO_CELLS) {
    if { [string match $pattern [$inst getName]] } {
      lappend cells $inst
      break
    }
  }
}
if { [llength $cells] == 0 } {
  error "eco picture: no cell matches $::env(ECO_CELLS)"
}
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $cells {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set units [$block getDbUnitsPerMicron]
set margin [expr {4.0 * $units}]
set area [list [expr {($x_min - $margin) / $units}] [expr {($y_min - $margin) / $units}] \
  [expr {($x_max + $margin) / $units}] [expr {($y_max + $margin) / $units}]]

# Highlight the added cells among the placed ones, without wires
foreach inst $cells {
  gui::highlight_inst [$inst getName] 0
}
save_image -area $area -resolution 0.01 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Layers/M1 false} $::env(IMAGE_OUT)
puts "eco picture: [llength $cells] cells in ($area) um, wrote $::env(IMAGE_OUT)"
