# rake_slice timing view of one corner and mode

# Read the corner's libraries and the layout
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# Read the constraints
# The SDC has no driving cells. A driver on the clock ports would be counted into every arc
# of the model, about 25 ps at SS, and the top adds its own.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the parasitics
# The model is built from the SPEF that is handed off.
read_spef $::env(HANDOFF_SPEF)

# Report the block's own slack
puts "handoff: slack at $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
set lib $::env(HANDOFF_LIB)
set name [file rootname [file tail $lib]]
write_timing_model -library_name $name -cell_name $::env(HANDOFF_TOP) $lib
puts "handoff: wrote $lib"
