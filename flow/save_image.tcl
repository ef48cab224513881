# Picture of a layout

# Read the technology, cells and macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins without the supply mesh and the reserved-track obstructions
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} -display_option {Layers/M7 false} \
  $::env(IMAGE)
puts "save_image: $::env(IMAGE)"
