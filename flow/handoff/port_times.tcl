# Port delays from the clock pin

# Write every port's delay from the clock pin, by bound
# At an input it is the port's arrival. At an output it is the output delay less the target
# clock's arrival, read from the port's worst path, as in the flat timing of the check.
proc write_port_times {path} {
  set file [open $path w]
  puts $file [join {port direction clock min max} \t]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {$direction eq "input"} {
      with_output_to_variable text [list report_arrival -digits 3 $port]
      foreach {- clock min max} [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+)} $text] {
        puts $file [join [list $name input $clock $min $max] \t]
      }
      continue
    }
    set clock -
    set delays {min --- max ---}
    foreach side {min max} {
      set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$end eq "" || [$end is_unconstrained]} continue
      set clock [get_name [get_property $end endpoint_clock]]
      set margin [sta::time_sta_ui [$end margin]]
      set external [expr {$side eq "max" ? $margin : -$margin}]
      dict set delays $side [format %.3f [expr {$external - [sta::time_sta_ui [$end target_clk_delay]]}]]
    }
    puts $file [join [list $name output $clock [dict get $delays min] [dict get $delays max]] \t]
  }
  close $file
}
