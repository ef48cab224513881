# Slack of ECO 2's paths

# Read one corner's libraries, the ECO's layout and sign-off's parasitics
set corner $::env(PATHS_CORNER)
set spef $::env(PATHS_SPEF)
if {![file readable $spef]} {
  puts "eco2_paths: ERROR no parasitics at $spef; the sign-off run of the ECO writes them"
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
set period [get_property [get_clocks core_clk] period]

# Time the worst path through each spare gate that the ECO uses
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set file [open $::env(PATHS_USED)]
gets $file
set worst Inf
set gates 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] label spare
  set path [lindex [find_timing_paths -path_delay $delay -through [get_pins $spare/Y] -group_path_count 1] 0]
  if {$path eq ""} {
    puts "eco2_paths: ERROR no timed path through $spare ($label)"
    exit 1
  }
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  incr gates
  puts [format "eco2_paths: %s %s %-8s %-26s %8.1f ps  %s to %s" $corner $delay $label $spare $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
puts [format "eco2_paths: %s %s at %.1f ps, %d gates, worst %.1f ps" $corner $delay $period $gates $worst]
