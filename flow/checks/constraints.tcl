# Constraint check of one mode

# Read the netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Make every query that finds nothing an error
# A constraint on a name that matches nothing is otherwise only a warning and is lost.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sta::COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "check: COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Read the mode's constraints
puts "check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# Stop on unconstrained endpoints, unclocked registers, loops and clock faults
if {![check_setup -verbose]} {
  error "check: check_setup found unconstrained or unclocked logic in $::env(CHECK_SDC)"
}
report_checks -unconstrained -path_delay max -group_path_count 1 -format end
puts "check: $::env(CHECK_SDC) is clean"
