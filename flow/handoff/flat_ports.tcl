# Flat timing at the block's ports

set corner $::env(CHECK_CORNER)
set work $::env(HANDOFF_WORK)

# Read the corner's libraries and the layout
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]

# Read the constraints and the view's parasitics
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_DIR)/rake_slice_$corner.spef

# Time the port paths
# The SDC counts each port delay from the clock's arrival at a register near the mean of the
# tree (early for -min, late for -max). The wrapper has no such register, so each delay is
# written out again as counted from the block's clock pin.
set ports {
  pkt_tvalid pkt_tdata[0] rpt_tready sym_tready smp_tvalid smp_tdata[0]
  pkt_tready rpt_tvalid sym_tvalid sym_tdata[0] smp_tready
}
set file [open $work/ports_$corner.tsv w]
puts $file [join {port direction clock check pin_delay slack far_end} \t]
foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} check {setup hold} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack]
    }
    set end [lindex $ends 0]
    if {$end eq "" || [$end is_unconstrained]} {
      error "flat: no $check path at $port"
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
    set slack [get_property $end slack]
    puts $file [join [list $port $direction $clock $check [format %.2f $delay] [format %.2f $slack] $far_end] \t]
    puts [format "flat: %s %s on %s, delay from the clock pin %.2f ps, slack %.2f ps (%s)" \
      $port $check $clock $delay $slack $far_end]
  }
}
close $file
