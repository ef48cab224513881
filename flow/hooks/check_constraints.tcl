# Constraint check after the floorplan

# Stop on unconstrained endpoints, unclocked registers, loops and clock faults
puts "check: timing setup"
if {![check_setup -verbose]} {
  error "check: check_setup found unconstrained or unclocked logic"
}
