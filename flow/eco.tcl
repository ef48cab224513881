# Repairs on the routed layout

# Read both corners and the routed layout
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [split [string trim [read [open $::env(ECO_DONT_USE)]]] "\n"]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min

# Note every cell's place and every net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins [$net getName] [net_pins $net]
}

# Keep a buffer at every signal port
# Repair after the tree can take out the buffer that placement put behind a port (run 07
# left scan_in[0] driving a scan flop directly), and sign-off wants one at each port. The
# buffers go in ahead of the repair, which then times them (at 813.8 ps a buffer added after
# it cost a port path 30 ps), and once more after it, for any that the repair took out.
proc buffer_ports {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$::port_buffers -net_name port_net_$::port_buffers
    incr ::port_buffers
    incr count
  }
  return $count
}
set ::port_buffers 0

# Repair with the fillers out of the rows
# The functional round repairs setup, then hold. The shift round repairs hold alone, since
# its 10 ns period leaves setup free, but it cannot see the functional setup that its
# buffers cost. A last functional round therefore recovers setup by sizing and Vt swaps
# alone, so that it neither removes the shift round's hold buffers nor adds new ones.
remove_fillers
global_route -start_incremental
puts "eco: [buffer_ports $block] port buffers added before the repair"
switch $::env(ECO_ROUND) {
  func {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  shift {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  slew {
    # Sign-off limits the slew of every net, also where case analysis holds it constant, so
    # the test controls' trees to the clock gates' SE pins are repaired with the case
    # analysis taken off. The timing rounds never see those nets.
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  }
  recover {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence sizeup,swap,vt_swap -verbose
  }
  default {
    error "eco: unknown round '$::env(ECO_ROUND)'"
  }
}
puts "eco: [buffer_ports $block] port buffers added after the repair"

detailed_placement
check_placement -verbose

# Drop the wires of every net whose cells moved or whose pins changed
# The router keeps wires it is given, so a net that kept its old wire after a cell moved
# would stay open at that cell.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [$inst getLocation] [[$inst getMaster] getName]]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $now} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the rows and connect the supplies
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# Time the new wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "eco: after the repair"
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
