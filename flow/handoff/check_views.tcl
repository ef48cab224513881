# Read the hand-off views back

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set top $::env(HANDOFF_TOP)

# Read the abstract
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $out/$top.lef
set master [[ord::get_db] findMaster $top]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
set m7_obstructions 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M7"} { incr m7_obstructions }
}
puts [format "check: lef %.3f x %.3f um, %d signal pins, %d M7 obstructions" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $signal_pins $m7_obstructions]

# Write a wrapper whose ports drive the block's pins
set buses {}
set scalars {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    lappend scalars [list $name $direction]
  }
}
set ports {}
set declarations {}
set connections {}
foreach item $scalars {
  lassign $item name direction
  lappend ports $name
  lappend declarations "  $direction $name;"
  lappend connections "    .$name\($name\)"
}
dict for {base bits} $buses {
  set bits [lsort -integer -decreasing $bits]
  set names [lmap bit $bits { format {\%s[%d] } $base $bit }]
  lappend ports {*}$names
  foreach name $names { lappend declarations "  [dict get $directions $base] $name;" }
  lappend connections "    .$base\({[join $names ", "]}\)"
}
set wrapper $work/check_$corner.v
set file [open $wrapper w]
puts $file "module handoff_check ([join $ports ", "]);"
puts $file [join $declarations "\n"]
puts $file "  $top u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $file

# Read the timing view
read_liberty $::env(CHECK_LIB)
read_verilog $wrapper
link_design handoff_check
set lib_pins [llength [get_pins u_block/*]]
puts "check: lib [file tail $::env(CHECK_LIB)], $lib_pins pins"
if {$lib_pins != $signal_pins} {
  error "check: the timing view has $lib_pins pins and the abstract $signal_pins"
}

# Take the port rows of the flat timing
set file [open $::env(CHECK_PORTS)]
set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
if {![llength $rows]} {
  error "check: [file tail $::env(CHECK_PORTS)] lists no ports"
}

if {[info exists ::env(CHECK_TOP_SDC)]} {
  set label "top $mode"

  # Make every query that finds nothing an error
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sta::COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "check: COMMAND $args matches nothing"
      }
      return $found
    }]
  }

  # Read the top's constraints
  # The summary counts every warning between these two lines as a fault.
  puts "check: $label reading $::env(CHECK_TOP_SDC)"
  read_sdc $::env(CHECK_TOP_SDC)
  puts "check: $label read $::env(CHECK_TOP_SDC)"

  # Look for unconstrained logic
  puts "check: $label check_setup [check_setup -verbose]"

  # Look for ports without constraints
  # Clock ports and constants need none. Every other input needs a -max arrival and every
  # output both required times. The -min arrival of an input is not asked for, because the
  # reset ports have none where their hold check is a false path.
  set loose {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] ne "X"} continue
    if {[get_property $port direction] eq "input"} {
      with_output_to_variable text [list report_arrival $port]
      set pattern {\) r \S+:-?[0-9.]+ f \S+:-?[0-9.]+}
    } else {
      with_output_to_variable text [list report_required $port]
      set pattern {\) r -?[0-9.]+:-?[0-9.]+ f -?[0-9.]+:-?[0-9.]+}
    }
    if {![regexp $pattern $text]} {
      lappend loose $name
    }
  }
  puts "check: $label unconstrained ports [llength $loose] [lrange $loose 0 9]"

  # Write the port times for comparison with the block's constraints
  source [file join [file dirname [info script]] port_times.tcl]
  write_port_times $work/top_times_${mode}_$corner.tsv
} else {
  set label "view $mode"

  # Apply the block's constraints
  # The hand-off SDC gives the clocks, uncertainty, derates and loads. The clocks are
  # propagated with zero latency at the wrapper's ports, so the block's clock pin sees each
  # edge at its ideal time, as the view's tables assume. Under an ideal clock OpenSTA would
  # move that pin earlier by the view's clock tree delay (at an input, min_clock_tree_path for
  # setup and max_clock_tree_path for hold).
  set ::clock_tree_built 1
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # Take the port delays of the flat timing
  foreach row $rows {
    lassign [split $row "\t"] port direction clock check kind delay
    if {$clock eq "-"} continue
    set side [expr {$check eq "setup" ? "-max" : "-min"}]
    if {$direction eq "input"} {
      set_input_delay $delay -clock $clock $side [get_ports $port]
    } else {
      set_output_delay $delay -clock $clock $side [get_ports $port]
    }
  }
}

# Time the same ports through the view
# A port that has no path, or is held constant, is reported as such, so that the summary can
# match it against the flat timing.
foreach row $rows {
  lassign [split $row "\t"] port direction clock check
  set pin [sta::find_pin $port]
  set constant [sta::pin_case_logic_value $pin]
  if {$constant ne "X"} {
    puts "check: $label $port $check constant $constant"
    continue
  }
  set side [expr {$check eq "setup" ? "max" : "min"}]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack]
  }
  set end [lindex $ends 0]
  if {$end eq "" || [$end is_unconstrained]} {
    puts "check: $label $port $check no path"
    continue
  }
  puts [format "check: %s %s %s slack %.2f ps" $label $port $check [get_property $end slack]]
}
puts "check: $label timed [llength $rows] port checks"
