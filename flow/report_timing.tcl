# Timing of a placed layout at SS

# Read the layout and its constraints
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimate wires from the placement
estimate_parasitics -placement

# Report the worst paths by group and the totals
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format end -group_path_count 3
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
