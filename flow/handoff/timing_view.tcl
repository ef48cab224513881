# rake_slice timing view and parasitics of one corner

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

# Extract the wires
# The timer takes the extraction through the SPEF, so the model is built from the file
# that is handed off.
set spef $::env(HANDOFF_DIR)/rake_slice_$corner.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "handoff: wrote $spef"

# Report the block's own slack
puts "handoff: slack at $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
set lib $::env(HANDOFF_DIR)/rake_slice_$corner.lib
write_timing_model -library_name rake_slice_$corner -cell_name rake_slice $lib
puts "handoff: wrote $lib"
