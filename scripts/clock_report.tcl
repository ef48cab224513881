# Clock tree report

# Read one corner's libraries and the layout
# One corner at a time, as sign-off times them.
set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(LAYOUT_ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "clock_report: corner $corner, [expr {$::env(LAYOUT_ROUTED) ? {extracted} : {estimated}}] wires"

# Report latency and skew of each clock
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Collect the clock pin arrivals of a set of instances
proc clock_arrivals {insts} {
  set arrivals {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {CLK clk rclk wclk}} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      set clocks [get_property $pin clocks]
      if {$late eq "" || $early eq "" || ![llength $clocks]} continue
      lappend arrivals [list [get_full_name $pin] [expr {($late + $early) / 2.0}] [get_name [lindex $clocks 0]]]
    }
  }
  return $arrivals
}

# Find the registers and macros that a set of nets reaches through logic
# forward follows loads to the first register, backward follows drivers.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]}
}
proc register_cone {nets direction} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$wanted} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Summarize arrivals by clock, with the pins farthest from the mean
proc summarize {title arrivals} {
  set by_clock [dict create]
  foreach item $arrivals {
    dict lappend by_clock [lindex $item 2] $item
  }
  dict for {clock items} $by_clock {
    set times [lmap item $items {lindex $item 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set worst [lsort -real -decreasing -index 0 [lmap item $items {
      list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] [lindex $item 1]
    }]]
    puts [format "clock_report: %-14s %-8s %5d pins, insertion mean %6.1f ps, spread %5.1f ps, farthest %5.1f ps from the mean" \
      $title $clock [llength $items] $mean $spread [lindex $worst 0 0]]
    foreach item [lrange $worst 0 2] {
      puts [format "clock_report:     %-70s %6.1f ps" [lindex $item 1] [lindex $item 2]]
    }
  }
}

# Report the registers on port paths
set block [ord::get_db_block]
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  if {[regexp {^(core_clk|smp_clk|core_rst_n|smp_rst_n|test_mode|scan_en)$} [$bterm getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } else {
    lappend output_nets [$bterm getNet]
  }
}
set port_registers [concat [register_cone $input_nets forward] [register_cone $output_nets backward]]
summarize "port registers" [clock_arrivals [lmap inst $port_registers {
  if {[[$inst getMaster] isBlock]} continue
  set inst
}]]

# Report every register and the macros
set registers {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[is_register $inst]} {
    lappend registers $inst
  }
}
summarize "registers" [clock_arrivals $registers]
summarize "macros" [clock_arrivals $macros]
foreach item [lsort -index 0 [clock_arrivals $macros]] {
  puts [format "clock_report: macro %-60s %6.1f ps" [lindex $item 0] [lindex $item 1]]
}

# Report the clock pin slews
report_check_types -max_slew -violators
set worst_slew 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
  }
}
puts [format "clock_report: worst clock pin slew %.1f ps" $worst_slew]
