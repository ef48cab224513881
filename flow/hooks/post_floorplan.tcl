# Steps after the floorplan

# Check the constraints on the synthesized netlist
source [file join [file dirname [info script]] check_constraints.tcl]

# Swap in the scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
