# Flat timing of one mode and corner

set corner $::env(HANDOFF_CORNER)

# Read the corner's libraries and the layout
# OpenSTA turns off a cell's unconditional arc while another arc between the same pins has a
# condition that holds. An ASAP7 clock gate's rising edge has only the unconditional arc, so
# with SE held at 1, which makes the open gate's condition (ENA + !ENA * SE) hold, no rising
# edge passed. The gates are read without that condition. The closed gate's arc keeps its
# own, so a gate with ENA and SE held at 0 still stops the clock. HANDOFF_GATES_AS_READ
# reads them unchanged, to show the check failing.
set work [file dirname $::env(HANDOFF_PORT_PATHS)]
foreach lib $::env(HANDOFF_LIBS) {
  set file [open $lib]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  if {!$gates || [info exists ::env(HANDOFF_GATES_AS_READ)]} {
    read_liberty $lib
    continue
  }

  # Take the condition out of each gate's open arc
  set opened [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$opened != $gates} {
    error "flat: [file tail $lib] has $gates clock gates but $opened open-gate arcs"
  }
  set file [file tempfile copy [file join $work gates.lib]]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
  file delete $copy
  puts "flat: [file tail $lib] read without the open-gate condition of its $gates clock gates"
}
source [file join [file dirname [info script]] read_layout.tcl]

# Read the mode's constraints
# The SDC picks each clock's reference register while it is read, before the parasitics.
# Asked again at the same point, the helper names the same register.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [at_mean_arrival $name] - - option pin
  if {$option ne "-reference_pin"} {
    error "flat: at_mean_arrival found no reference register for $name"
  }
  dict set references $name $pin
}

# Read the view's parasitics
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Count the register clock pins that their active clock edge reaches
set registers [all_registers -edge_triggered -clock_pins]
set active_edges {}
set clocked 0
foreach pin $registers {
  set cell [get_property [$pin instance] ref_name]
  if {![dict exists $active_edges $cell]} {
    dict set active_edges $cell {}
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Clk to Q"} {
        dict set active_edges $cell [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
  }
  set edge [dict get $active_edges $cell]
  if {$edge ne "" && [regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} [get_property $pin arrival_max_$edge]]} {
    incr clocked
  }
}
puts "flat: $clocked of [llength $registers] register clock pins clocked at $corner"

# Measure the rising edge at each reference register
set file [open $::env(HANDOFF_ARRIVALS) w]
puts $file [join {clock reference early late} \t]
dict for {name pin} $references {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "flat: no rising $name arrival at [get_full_name $pin]"
  }
  puts $file [join [list $name [get_full_name $pin] $early $late] \t]
  puts "flat: $name at $corner reaches [get_full_name $pin] at $early ps early, $late ps late"
}
close $file

# Write the port times that the block's constraints give
source [file join [file dirname [info script]] port_times.tcl]
write_port_times $::env(HANDOFF_PORT_TIMES)

# Time the worst path at every port but the clocks
# Each port delay is written out again as counted from the block's clock pin, because the
# wrapper of the check has no reference register. A port without a path gets a row of its
# own, so that the check asks the views for the same. A path that ends on a set_max_delay
# bound is marked, because the bound ignores the clock latency that the views' arcs contain.
set file [open $::env(HANDOFF_PORT_PATHS) w]
puts $file [join {port direction clock check kind pin_delay slack far_end} \t]
set timed 0
set open {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set direction [get_property $port direction]
  if {$direction ni {input output} || [sta::is_clock_src $pin]} continue
  set constant [sta::pin_case_logic_value $pin]
  foreach side {max min} check {setup hold} {
    if {$constant ne "X"} {
      puts $file [join [list $name $direction - $check - - - "constant $constant"] \t]
      continue
    }
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -sort_by_slack]
    }
    set end [lindex $ends 0]
    if {$end eq "" || [$end is_unconstrained]} {
      puts $file [join [list $name $direction - $check - - - "no path"] \t]
      lappend open "$name $check"
      continue
    }

    # Measure the delay from the block's clock pin
    if {$direction eq "input"} {
      set clock [get_name [get_property $end startpoint_clock]]
      set delay [get_property [lindex [get_property $end points] 0] arrival]
      set far_end [get_full_name [get_property $end endpoint]]
    } else {
      set clock [get_name [get_property $end endpoint_clock]]
      set margin [sta::time_sta_ui [$end margin]]
      set external [expr {$side eq "max" ? $margin : -$margin}]
      set delay [expr {$external - [sta::time_sta_ui [$end target_clk_delay]]}]
      set far_end [get_full_name [get_property $end startpoint]]
    }
    set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
    set slack [get_property $end slack]
    puts $file [join [list $name $direction $clock $check $kind [format %.2f $delay] [format %.2f $slack] $far_end] \t]
    incr timed
  }
}
close $file
puts "flat: $timed port checks timed at $corner, [llength $open] without a path: $open"
