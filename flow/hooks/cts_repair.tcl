# Timing repair after the clock tree

set block [ord::get_db_block]

# Keep the spare flops again
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# List the register tree's leaf nets below a clock net
# The walk passes the tree's buffers only, so a leaf behind a clock gate is never chosen.
proc leaf_nets {net} {
  set leaves {}
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set is_leaf 1
    }
  }
  if {$is_leaf} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Hang each macro clock pin on the register tree
# A macro's clock pin is 25 fF, as much as 50 register pins, so it gets a buffer of its
# own, driven from the net that feeds the nearest leaf buffer. The pin then sees one
# leaf stage like the registers around it.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e18
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no register leaf below $net_name for $inst_name/$pin_name"
  }
  set trunk [[[$best getInst] findITerm A] getNet]
  $iterm connect $trunk
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins "$inst_name/$pin_name"] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clock_macro_$count -net_name clock_macro_$count]
  incr count
  puts [format "cts: %s/%s on its own buffer from %s, whose leaf buffer is %.1f um away" $inst_name $pin_name \
    [$trunk getName] [expr {$best_distance / double($dbu)}]]
}

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which the SDC's helper
# takes from the tree once it is built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the sample clock's tree toward the core clock's
# In shift both clocks come from the tester in phase, and the sample tree comes out about
# 115 ps shorter than the core tree at SS. Every sample-to-core crossing then needed hold
# buffers, and those behind the FIFO's read select lengthened the core paths through it
# (run 19: -60.8 ps at 813.8 ps). A chain of buffers at the sample clock's port leaves the
# sample tree 40 to 60 ps ahead: level with the core tree, the tester's scan_in needed hold
# buffers into the sample flops at the chains' heads, and those broke its functional bound
# (run 21: -81.2 ps).
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  expr {$total / $count}
}
set port_net [$block findNet smp_clk]
lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set gap [expr {[mean_arrival core_clk] - [mean_arrival smp_clk]}]
puts [format "cts: sample tree %.1f ps ahead of the core tree at SS" $gap]
set delays 0
while {$gap > 60.0 && $delays < 8} {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets smp_clk] \
    -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 2.0}]] \
    -buffer_name smp_clk_delay_$delays -net_name smp_clk_delay_net_$delays]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  incr delays
  estimate_parasitics -placement
  set gap [expr {[mean_arrival core_clk] - [mean_arrival smp_clk]}]
}
puts [format "cts: %d delay buffers on smp_clk, sample tree now %.1f ps ahead" $delays $gap]

# Repair setup and hold at both corners
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Give the clock trunks a non-default rule
# Double spacing keeps crosstalk off the trunks. The rule keeps the default width, since
# the router tapers wider wires on M4 to M6 back to it anyway (the platform's vias are
# no wider). The leaf nets keep the default rule so as not to crowd the registers' pins.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf || [llength [$net getITerms]] < 2} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "cts: $trunks clock trunk nets on the clock_trunk rule"
