# Slack of ECO 1's new paths

# Read one corner's libraries, the ECO's layout and sign-off's parasitics
set corner $::env(PATHS_CORNER)
set spef $::env(PATHS_SPEF)
if {![file readable $spef]} {
  puts "eco1_paths: ERROR no parasitics at $spef; the sign-off run of the ECO writes them"
  exit 1
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Group the endpoints that the ECO added or took over
set groups {
  "overrun pulse, from the scheduler and context unit"  {u_sched.overrun_pulse*}
  "drop pulse, from the combiner"                        {u_comb.drop_pulse*}
  "interval counters"                                    {u_rpt_tx.interval_*}
  "interval flag of the packet receiver"                 {u_pkt_rx.event_interval*}
  "report queue entries, fields taken over"              {u_rpt_tx.queue_first* u_rpt_tx.queue_rest*}
  "receiver status and reason, taken over"               {u_pkt_rx.event_status* u_pkt_rx.err_reason*}
}
set delay [expr {$corner eq "SS" ? "max" : "min"}]
foreach {label patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells $pattern] {
      lappend pins [get_pins -of_objects $inst -filter "name == D"]
    }
  }
  if {![llength $pins]} {
    puts "eco1_paths: ERROR no endpoints for $label"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts "eco1_paths: ERROR no timed path to $label"
    exit 1
  }
  puts [format "eco1_paths: %s %s %-52s %8.1f ps  %s to %s" $corner $delay $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
