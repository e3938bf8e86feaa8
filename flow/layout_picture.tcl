# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)

# Leave out the rails, which hide the cells
set resolution 0.1
if { [info exists ::env(IMAGE_RESOLUTION)] } {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(IMAGE_OUT)
puts "layout picture: wrote $::env(IMAGE_OUT)"
