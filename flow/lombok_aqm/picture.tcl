# Top layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Show the cells, partitions, M7 and the reserved bands; leave out the
# rails and the M8 and M9 mesh, which hide everything under them
set hidden {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.15
if { [info exists ::env(IMAGE_RESOLUTION)] } {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_OUT)
puts "layout picture: wrote $::env(IMAGE_OUT)"
