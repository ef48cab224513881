# Timing record of the routed layout

# Read one corner's libraries, the layout and sign-off's parasitics
set corner $::env(RECORD_CORNER)
set spef $::env(RECORD_SPEF)
set folder $::env(RECORD_DIR)
if {![file readable $spef]} {
  puts "record: ERROR no parasitics for $corner at $spef; the sign-off run writes them, and the record is not timed without them"
  exit 1
}
set report_file $::env(RECORD_REPORT)
if {![file readable $report_file]} {
  puts "record: ERROR no sign-off report at $report_file; the record is checked against its slacks"
  exit 1
}
foreach lib $::env(RECORD_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $spef
puts "record: corner $corner, parasitics from $spef"

# Constrain the functional mode as sign-off does
# The port budgets count from the built tree's mean arrival, so the tree is declared built first.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again
# The timer keeps each net's reduced model from before the SDC's output loads until the SPEF
# is read once more.
read_spef $spef

# Open the corner's summary
set tsv [open $folder/$corner.tsv w]
proc figure {item key value} {
  puts $::tsv [join [list $item $::corner $key $value] \t]
}
set text [open $folder/$corner.txt w]
proc say {line} {
  puts $::text $line
}

# Count the drivers that the parasitics leave out
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "record: ERROR no parasitic annotation report"
  exit 1
}
puts "record: $unannotated drivers without parasitics"
say "Functional mode at $corner, timed with sign-off's parasitics ($spef)"
say "$unannotated drivers have no parasitics"
say ""
figure parasitics unannotated_drivers $unannotated

# Split a full path report into one dict of figures a path
# Delays are read from the report as printed: launch clock to the startpoint's clock pin, the
# start's clock-to-output, each further cell and net, then capture clock, uncertainty,
# reconvergence credit and the check itself.
proc is_macro {cell} {
  expr {[string match fakeram* $cell] || [string match fakeregfile* $cell]}
}
proc read_paths {report} {
  set paths {}
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $report] \x01] 1 end] {
    regexp {^(\S+)\s+\(([^)]*)\)} $block -> start start_kind
    regexp {Endpoint:\s+(\S+)\s+\(([^)]*)\)} $block -> end end_kind
    set path [dict create start $start start_kind $start_kind end $end end_kind $end_kind \
      launch_edge 0 launch {} start_pin $start start_cell {} macro 0 input 0 stages 0 cells 0 wires 0 \
      end_pin {} capture_edge 0 capture {} bound {} uncertainty 0 crpr 0 check 0 check_kind {} arrival 0 slack {}]
    set state launch
    set data 0
    foreach line [split $block \n] {
      if {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> value]} {
        dict set path slack $value
        continue
      }
      if {$state eq "launch" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value]} {
        dict set path arrival $value
        set state capture
        continue
      }
      if {$state eq "capture" && [regexp {^\s*(-?[\d.]+)\s+data required time} $line]} {
        set state done
        continue
      }
      if {$state eq "done"} continue

      # Pin lines carry an edge mark: the last two numbers are delay and time
      if {[regexp {^\s*((?:-?[\d.]+\s+)+)([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers mark pin cell]} {
        set delay [lindex $numbers end-1]
        set time [lindex $numbers end]
        if {$state eq "capture"} {
          dict set path capture [expr {$time - [dict get $path capture_edge]}]
          continue
        }
        if {!$data} {
          if {[string first "$start/" $pin] == 0} {
            dict set path launch [expr {$time - [dict get $path launch_edge]}]
            dict set path start_pin $pin
            set data 1
          } elseif {$pin eq $start && $cell eq "in"} {
            dict set path input [expr {[dict get $path input] + $delay}]
            set data 1
          }
          continue
        }
        dict set path end_pin $pin
        if {$cell eq "in"} {
          dict set path input [expr {[dict get $path input] + $delay}]
        } elseif {$cell eq "out" || [get_property [get_pins $pin] direction] eq "input"} {
          dict set path wires [expr {[dict get $path wires] + $delay}]
        } elseif {[dict get $path start_cell] eq "" && [string first "$start/" $pin] == 0} {
          dict set path start_cell $cell
          if {[is_macro $cell]} {
            dict set path macro $delay
          } else {
            dict incr path stages
            dict set path cells [expr {[dict get $path cells] + $delay}]
          }
        } else {
          dict incr path stages
          dict set path cells [expr {[dict get $path cells] + $delay}]
        }
        continue
      }

      # Other lines name their step after delay and time
      if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?([a-z_].*?)\s*$} $line -> delay time label]} continue
      switch -glob -- $label {
        "clock * edge)" {
          dict set path ${state}_edge $time
        }
        "input external delay" {
          dict set path launch [expr {$time - $delay - [dict get $path launch_edge]}]
          dict set path input [expr {[dict get $path input] + $delay}]
          set data 1
        }
        "clock uncertainty" {
          dict set path uncertainty $delay
        }
        "clock reconvergence pessimism" {
          dict set path crpr $delay
        }
        "library * time" - "output external delay" {
          if {$state eq "capture"} {
            dict set path check $delay
            dict set path check_kind $label
          }
        }
        "max_delay" - "min_delay" {
          dict set path bound $delay
        }
      }
    }
    lappend paths $path
  }
  return $paths
}

# Name the part of a path that takes most of its time
proc dominant {path} {
  set parts [list [list [dict get $path cells] "logic, [dict get $path stages] cell stages"] \
    [list [dict get $path wires] "wires"] [list [dict get $path macro] "macro clock-to-output"] \
    [list [dict get $path input] "input delay"]]
  if {[dict get $path launch] ne "" && [dict get $path capture] ne ""} {
    lappend parts [list [expr {[dict get $path launch] - [dict get $path capture]}] "clock skew"]
  }
  lindex [lsort -real -decreasing -index 0 $parts] 0 1
}

# Write a path's figures to the text and the summary
proc describe {item rank path} {
  set skew {}
  if {[dict get $path launch] ne "" && [dict get $path capture] ne ""} {
    set skew [format %.1f [expr {[dict get $path capture] - [dict get $path launch]}]]
  }
  set launch_clock [lindex [dict get $path start_kind] end]
  set capture_clock [lindex [dict get $path end_kind] end]
  say [format "%s  slack %.1f ps at %s (%s)" $rank [dict get $path slack] [dict get $path end_pin] [dict get $path end_kind]]
  say [format "   from %s (%s)" [dict get $path start_pin] [dict get $path start_kind]]
  set rest [expr {[dict get $path arrival] - [dict get $path launch_edge] - ([dict get $path launch] eq "" ? 0 : [dict get $path launch]) \
    - [dict get $path input] - [dict get $path macro] - [dict get $path cells] - [dict get $path wires]}]
  say [format "   arrival %.1f ps: launch clock %s, input %.1f, macro clock-to-output %.1f, %d cell stages %.1f, wires %.1f (unparsed %.1f)" \
    [expr {[dict get $path arrival] - [dict get $path launch_edge]}] \
    [expr {[dict get $path launch] eq "" ? "none" : [format %.1f [dict get $path launch]]}] \
    [dict get $path input] [dict get $path macro] [dict get $path stages] [dict get $path cells] [dict get $path wires] $rest]
  if {[dict get $path bound] ne ""} {
    say [format "   bound by a max_delay of %.1f ps that ignores clock latency, %s %.1f" [dict get $path bound] \
      [expr {[dict get $path check_kind] eq "" ? "check" : [dict get $path check_kind]}] [dict get $path check]]
  } else {
    say [format "   capture clock %s, skew %s (%s after reconvergence), uncertainty %.1f, reconvergence %+.1f, %s %.1f" \
      [expr {[dict get $path capture] eq "" ? "none" : [format %.1f [dict get $path capture]]}] \
      [expr {$skew eq "" ? "none" : $skew}] [expr {$skew eq "" ? "none" : [format %.1f [expr {$skew + [dict get $path crpr]}]]}] \
      [dict get $path uncertainty] [dict get $path crpr] \
      [expr {[dict get $path check_kind] eq "" ? "check" : [dict get $path check_kind]}] [dict get $path check]]
  }
  if {[dict exists $path derate]} {
    say [format "   derates cost %.1f ps of slack; most time in %s" [dict get $path derate] [dominant $path]]
  }
  figure $item slack_ps [dict get $path slack]
  figure $item end [dict get $path end_pin]
  figure $item start [dict get $path start_pin]
  figure $item clocks "$launch_clock>$capture_clock"
  if {![string match *hold* $item]} {
    figure $item cell_stages [dict get $path stages]
    figure $item cell_ps [format %.1f [dict get $path cells]]
    figure $item wire_ps [format %.1f [dict get $path wires]]
    figure $item macro_clock_to_output_ps [format %.1f [dict get $path macro]]
    figure $item input_delay_ps [format %.1f [dict get $path input]]
    figure $item skew_ps [expr {$skew eq "" ? "none" : $skew}]
    figure $item skew_after_reconvergence_ps [expr {$skew eq "" ? "none" : [format %.1f [expr {$skew + [dict get $path crpr]}]]}]
    if {[dict get $path bound] ne ""} {
      figure $item max_delay_ps [format %.1f [dict get $path bound]]
    }
    figure $item uncertainty_ps [format %.1f [dict get $path uncertainty]]
    figure $item reconvergence_ps [format %.1f [dict get $path crpr]]
    if {[dict exists $path derate]} {
      figure $item derate_ps [format %.1f [dict get $path derate]]
      figure $item dominant [dominant $path]
    }
  }
}

# Report a set of paths in full and read them back
proc full_paths {file args} {
  with_output_to_variable report {
    report_checks {*}$args -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 2
  }
  set channel [open $::folder/$file a]
  puts $channel $report
  close $channel
  read_paths $report
}

# Take the worst slack of one side from the timer
proc worst_slack {side} {
  with_output_to_variable report {
    report_worst_slack -$side -digits 3
  }
  if {![regexp {worst slack \S+ (-?[\d.]+)} $report -> value]} {
    puts "record: ERROR no worst $side slack in '$report'"
    exit 1
  }
  return $value
}

# Compare the worst slacks with sign-off's figures
set channel [open $report_file]
set signoff_report [read $channel]
close $channel
set tolerance $::env(RECORD_TOLERANCE)
set agreed 1
foreach side {max min} word {setup hold} {
  set ours [worst_slack $side]
  set key ${word}_slack_func_${corner}_ns
  if {![regexp "\"$key\"\\s*:\\s*(-?\[\\d.eE+-\]+)" $signoff_report -> theirs]} {
    puts "record: ERROR sign-off's report has no figure $key"
    exit 1
  }
  set theirs [expr {$theirs * 1000.0}]
  set gap [expr {$ours - $theirs}]
  set verdict [expr {abs($gap) <= $tolerance ? "agrees within" : "DIFFERS by more than"}]
  puts [format "record: worst %s slack %.3f ps, sign-off %.3f ps, %s %.1f ps" $word $ours $theirs $verdict $tolerance]
  say [format "Worst %s slack %.2f ps, sign-off's %s %.2f ps (%s %.1f ps)" $word $ours $key $theirs $verdict $tolerance]
  figure slack ${word}_worst_ps [format %.2f $ours]
  figure slack ${word}_signoff_ps [format %.2f $theirs]
  if {abs($gap) > $tolerance} {
    set agreed 0
  }
}
say ""

# Collect registers and macros
set macros [concat [get_cells -quiet -filter "ref_name =~ fakeram*" *] [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]]
set registers [all_registers -edge_triggered]
set macro_names [dict create]
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}
puts "record: [llength $registers] edge-triggered registers, [llength $macros] macros"

# Measure each clock's arrival at registers and macros
# An arrival is midway between the early and late rising edge, as the port budgets count it.
# The early and late edges themselves are kept for the extremes.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  list [expr {($late + $early) / 2.0}] $early $late
}
say "Clock arrivals at $corner (registers: edge-triggered flops; macros apart)"
say ""
foreach clock {core_clk smp_clk} {
  set times {}
  set first {}
  set last {}
  set earliest_edge {}
  set latest_edge {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $macro_names [string range $name 0 [string last / $name]-1]]} continue
    set edges [arrival $pin]
    if {$edges eq ""} continue
    lassign $edges time early late
    lappend times $time
    if {$first eq "" || $time < [lindex $first 1]} {
      set first [list $name $time]
    }
    if {$last eq "" || $time > [lindex $last 1]} {
      set last [list $name $time]
    }
    if {$earliest_edge eq "" || $early < $earliest_edge} {
      set earliest_edge $early
    }
    if {$latest_edge eq "" || $late > $latest_edge} {
      set latest_edge $late
    }
  }
  set count [llength $times]
  if {!$count} {
    puts "record: ERROR $clock reaches no register"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
  set squares [tcl::mathop::+ {*}[lmap time $times {expr {($time - $mean) ** 2}}]]
  set sigma [expr {sqrt($squares / $count)}]
  set earliest [lindex $first 1]
  set latest [lindex $last 1]
  say [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f, %.1f below and %.1f above the mean, sigma %.1f" \
    $clock $count $earliest $latest $mean [expr {$latest - $earliest}] [expr {$mean - $earliest}] [expr {$latest - $mean}] $sigma]
  say "   earliest [lindex $first 0], latest [lindex $last 0]"
  say [format "   derated edges: earliest early %.1f ps, latest late %.1f ps" $earliest_edge $latest_edge]
  figure $clock registers $count
  figure $clock earliest_ps [format %.1f $earliest]
  figure $clock latest_ps [format %.1f $latest]
  figure $clock mean_ps [format %.1f $mean]
  figure $clock skew_ps [format %.1f [expr {$latest - $earliest}]]
  figure $clock below_mean_ps [format %.1f [expr {$mean - $earliest}]]
  figure $clock above_mean_ps [format %.1f [expr {$latest - $mean}]]
  figure $clock sigma_ps [format %.1f $sigma]
  figure $clock earliest_early_edge_ps [format %.1f $earliest_edge]
  figure $clock latest_late_edge_ps [format %.1f $latest_edge]
  puts [format "record: %s registers %.1f to %.1f ps, mean %.1f ps" $clock $earliest $latest $mean]

  # Measure the macros on this clock against the registers
  set macro_times {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {$clock ni [lmap one [get_property $pin clocks] {get_name $one}]} continue
      set edges [arrival $pin]
      if {$edges ne ""} {
        lappend macro_times [list [get_full_name $pin] [get_property $macro ref_name] {*}$edges]
      }
    }
  }
  if {![llength $macro_times]} {
    say "   no macro on $clock"
    say ""
    figure $clock macro_pins 0
    continue
  }
  set macro_times [lsort -real -index 2 $macro_times]
  lassign [lindex $macro_times end] pin master time
  say [format "   %d macro clock pins, %.1f to %.1f ps; latest %s (%s), %+.1f ps from the register mean, %+.1f from the earliest register" \
    [llength $macro_times] [lindex $macro_times 0 2] $time $pin $master [expr {$time - $mean}] [expr {$time - $earliest}]]
  lassign [lindex [lsort -real -index 4 $macro_times] end] late_pin - - - late
  say [format "   latest late edge %.1f ps at %s, %.1f after the earliest early register edge" $late $late_pin [expr {$late - $earliest_edge}]]
  foreach item $macro_times {
    say [format "      %-50s %-20s %6.1f ps  %+6.1f  late edge %6.1f" [lindex $item 0] [lindex $item 1] [lindex $item 2] \
      [expr {[lindex $item 2] - $mean}] [lindex $item 4]]
  }
  figure $clock macro_pins [llength $macro_times]
  figure $clock macro_earliest_ps [format %.1f [lindex $macro_times 0 2]]
  figure $clock macro_latest_ps [format %.1f $time]
  figure $clock macro_latest_pin $pin
  figure $clock macro_latest_minus_mean_ps [format %.1f [expr {$time - $mean}]]
  figure $clock macro_latest_minus_earliest_register_ps [format %.1f [expr {$time - $earliest}]]
  figure $clock macro_latest_late_edge_ps [format %.1f $late]
  figure $clock macro_latest_late_edge_pin $late_pin
  figure $clock macro_late_edge_minus_earliest_early_edge_ps [format %.1f [expr {$late - $earliest_edge}]]
  say ""
  puts [format "record: %s macros %.1f to %.1f ps, latest %s" $clock [lindex $macro_times 0 2] $time $pin]
}

# Report the hold paths at the fast corner
if {"hold" in $::env(RECORD_PATHS)} {
  set file hold_$corner.rpt
  file delete $folder/$file
  set worst [lrange [full_paths $file -path_delay min -group_path_count 5 -sort_by_slack] 0 4]
  say "Hold at $corner: the five worst endpoints"
  say ""
  set rank 0
  foreach path $worst {
    incr rank
    say [format "%d  slack %.1f ps at %s, from %s" $rank [dict get $path slack] [dict get $path end_pin] [dict get $path start_pin]]
    figure hold$rank slack_ps [dict get $path slack]
    figure hold$rank end [dict get $path end_pin]
    figure hold$rank start [dict get $path start_pin]
  }
  say ""
  puts "record: hold paths in $folder/$file"

  # Count the hold buffers, and those on macro outputs and inputs
  # A buffer is a hold buffer by its name, as the cell rules count them. One is on a macro
  # output when its input net is driven by a macro, directly or through other hold buffers,
  # and on a macro input when its output reaches one so.
  set block [ord::get_db_block]
  set hold_buffers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {[regexp {^hold\d*} [string map {\\ {}} [$inst getName]]]} {
      dict set hold_buffers [$inst getName] $inst
    }
  }
  set along [dict create]
  proc macro_along {inst direction} {
    set key "$direction [$inst getName]"
    if {[dict exists $::along $key]} {
      return [dict get $::along $key]
    }
    set found {}
    foreach iterm [$inst getITerms] {
      set own [expr {$direction eq "behind" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$own || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        set far [expr {$direction eq "behind" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {!$far} continue
        set next [$other getInst]
        if {[[$next getMaster] isBlock]} {
          set found [[$next getMaster] getName]
        } elseif {[dict exists $::hold_buffers [$next getName]]} {
          set found [macro_along $next $direction]
        }
        if {$found ne ""} break
      }
    }
    dict set ::along $key $found
    return $found
  }
  foreach direction {behind ahead} word {outputs inputs} {
    set counts [dict create]
    dict for {name inst} $hold_buffers {
      set master [macro_along $inst $direction]
      if {$master ne ""} {
        dict incr counts $master
      }
    }
    set total($word) [tcl::mathop::+ 0 {*}[dict values $counts]]
    figure hold_buffers on_macro_$word $total($word)
    foreach master [lsort [dict keys $counts]] {
      figure hold_buffers on_${master}_$word [dict get $counts $master]
    }
    set split($word) [join [lmap master [lsort [dict keys $counts]] {format "%d at %s" [dict get $counts $master] $master}] ", "]
  }
  figure hold_buffers all [dict size $hold_buffers]
  say [format "Hold buffers: %d in all, %d on macro outputs, %d on macro inputs%s" [dict size $hold_buffers] \
    $total(outputs) $total(inputs) [expr {$split(inputs) eq "" ? "" : " ($split(inputs))"}]]
  if {$split(outputs) ne ""} {
    say "   on outputs: $split(outputs)"
  }
  say ""
  puts "record: [dict size $hold_buffers] hold buffers, $total(outputs) on macro outputs, $total(inputs) on macro inputs"
}

# Report the setup paths at the slow corner
# This comes last, since it takes the derates off.
if {"setup" in $::env(RECORD_PATHS)} {
  set file setup_$corner.rpt
  file delete $folder/$file
  set worst [lrange [full_paths $file -path_delay max -group_path_count 5 -sort_by_slack] 0 4]

  # Time the ports of the scan chains apart, since their budget is not an interface's
  set mission_inputs [get_ports {pkt_tdata* pkt_tvalid pkt_tlast rpt_tready sym_tready smp_tdata* smp_tuser* smp_tvalid core_rst_n smp_rst_n}]
  set mission_outputs [get_ports {pkt_tready rpt_tdata* rpt_tvalid rpt_tlast sym_tdata* sym_tvalid sym_tlast smp_tready}]
  set groups {}
  foreach {name from to} [list \
    register_to_register [list -from $registers] [list -to $registers] \
    macro_to_register [list -from $macros] [list -to $registers] \
    register_to_macro [list -from $registers] [list -to $macros] \
    input_to_register [list -from [all_inputs -no_clocks]] [list -to $registers] \
    register_to_output [list -from $registers] [list -to [all_outputs]] \
    input_to_register_no_scan [list -from $mission_inputs] [list -to $registers] \
    register_to_output_no_scan [list -from $registers] [list -to $mission_outputs]] {
    set found [full_paths $file -path_delay max {*}$from {*}$to -sort_by_slack]
    if {![llength $found]} {
      puts "record: ERROR no $name path"
      exit 1
    }
    lappend groups $name [lindex $found 0]
    puts "record: worst $name slack [dict get [lindex $found 0] slack] ps"
  }

  # Measure what the derates cost each path
  # The same two points are timed again with every derate removed. The worst path between them
  # can change, so the figure is the cost on the worst path either way.
  unset_timing_derate
  set measure {}
  foreach path [concat $worst [dict values $groups]] {
    set start [dict get $path start_pin]
    set end [dict get $path end_pin]
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable report {
      report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 2
    }
    set plain [read_paths $report]
    dict set measure "$start $end" [expr {[dict get [lindex $plain 0] slack] - [dict get $path slack]}]
  }
  set worst [lmap path $worst {dict set path derate [dict get $measure "[dict get $path start_pin] [dict get $path end_pin]"]}]
  dict for {name path} $groups {
    dict set groups $name derate [dict get $measure "[dict get $path start_pin] [dict get $path end_pin]"]
  }

  say "Setup at $corner: the five worst endpoints"
  say ""
  set rank 0
  foreach path $worst {
    incr rank
    describe setup$rank $rank $path
    say ""
  }
  say "Setup at $corner: the worst endpoint of each group"
  say ""
  dict for {name path} $groups {
    describe $name $name $path
    say ""
  }
  puts "record: setup paths in $folder/$file"
}

close $tsv
close $text
if {!$agreed} {
  puts "record: ERROR the worst slacks differ from sign-off's by more than $tolerance ps"
  exit 1
}
puts "record: $corner done, $folder/$corner.txt"
