# Routed layout of rake_slice

# Read the technology, cells and macros
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(LAYOUT_MACRO_LEFS) {
  read_lef $lef
}

# Read the layout
read_def $::env(LAYOUT_DEF)
