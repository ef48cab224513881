# Read the hand-off views back

set corner $::env(CHECK_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Read the abstract
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $out/rake_slice.lef
set master [[ord::get_db] findMaster rake_slice]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
set m7_obstructions 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M7"} { incr m7_obstructions }
}
puts [format "check: lef %.3f x %.3f um, %d signal pins, %d M7 obstructions" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $signal_pins $m7_obstructions]

# Write a wrapper whose ports drive the block's pins
set buses {}
set scalars {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    lappend scalars [list $name $direction]
  }
}
set ports {}
set declarations {}
set connections {}
foreach item $scalars {
  lassign $item name direction
  lappend ports $name
  lappend declarations "  $direction $name;"
  lappend connections "    .$name\($name\)"
}
dict for {base bits} $buses {
  set bits [lsort -integer -decreasing $bits]
  set names [lmap bit $bits { format {\%s[%d] } $base $bit }]
  lappend ports {*}$names
  foreach name $names { lappend declarations "  [dict get $directions $base] $name;" }
  lappend connections "    .$base\({[join $names ", "]}\)"
}
set wrapper $work/check_$corner.v
set file [open $wrapper w]
puts $file "module handoff_check ([join $ports ", "]);"
puts $file [join $declarations "\n"]
puts $file "  rake_slice u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $file

# Read the timing view
read_liberty $out/rake_slice_$corner.lib
read_verilog $wrapper
link_design handoff_check
set lib_pins [llength [get_pins u_block/*]]
puts "check: lib rake_slice_$corner, $lib_pins pins"
if {$lib_pins != $signal_pins} {
  error "check: the timing view has $lib_pins pins and the abstract $signal_pins"
}

# Report a few arcs
# The ports carry no delay of their own, so each path is the block's arc alone.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name smp_clk -period 8138 [get_ports smp_clk]
set_input_delay 0 -clock core_clk [get_ports pkt_tvalid]
set_input_delay 0 -clock smp_clk [get_ports smp_tvalid]
set_output_delay 0 -clock core_clk [get_ports rpt_tvalid]
set_output_delay 0 -clock smp_clk [get_ports smp_tready]
foreach port {pkt_tvalid smp_tvalid rpt_tvalid smp_tready} {
  report_checks -through [get_ports $port] -path_delay min_max -format end
}
