# Clock arrivals at the reference registers and times at the ports

set corner $::env(HANDOFF_CORNER)

# Read the corner's libraries and the layout
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# Read the mode's constraints
# The SDC picks each clock's reference register while it is read, before the parasitics, as in
# the flat timing of the check. Asked again at the same point, the helper names the same register.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [at_mean_arrival $name] - - option pin
  if {$option ne "-reference_pin"} {
    error "arrivals: at_mean_arrival found no reference register for $name"
  }
  dict set references $name $pin
}

# Read the view's parasitics
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_DIR)/rake_slice_$corner.spef

# Measure the rising edge at each reference register
set file [open $::env(HANDOFF_ARRIVALS) w]
puts $file [join {clock reference early late} \t]
dict for {name pin} $references {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "arrivals: no rising $name arrival at [get_full_name $pin]"
  }
  puts $file [join [list $name [get_full_name $pin] $early $late] \t]
  puts "arrivals: $name at $corner reaches [get_full_name $pin] at $early ps early, $late ps late"
}
close $file

# Write the port times that the block's constraints give
source [file join [file dirname [info script]] port_times.tcl]
write_port_times $::env(HANDOFF_PORT_TIMES)
puts "arrivals: wrote $::env(HANDOFF_PORT_TIMES)"
