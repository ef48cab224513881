# rake_slice layout views

source [file join [file dirname [info script]] read_layout.tcl]
set out $::env(HANDOFF_DIR)
set top $::env(HANDOFF_TOP)

# Write the routed netlist
write_verilog $out/$top.v
puts "handoff: wrote $out/$top.v"

# Write the abstract
# The reserved M7 tracks are opened afterwards (scripts/open_tracks.py).
write_abstract_lef $::env(HANDOFF_RAW_LEF)
puts "handoff: wrote $::env(HANDOFF_RAW_LEF)"

# Sort the signal pins by edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
array set edge_pins {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set gaps [list [expr {[$box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$box xMax]}] east \
                 [expr {[$box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$box yMax]}] north]
  set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend edge_pins($edge) [list $along [$bterm getName] $layer $x $y]
}

# Write the pin order
set file [open $out/pin_order.tcl w]
puts $file "# $top pin order"
puts $file ""
puts $file "# Each entry gives the pin, its layer and the centre of its shape in um. West and east"
puts $file "# run from south to north, south and north from west to east."
set total 0
foreach edge {west north east south} {
  puts $file "set pin_order($edge) \{"
  foreach pin [lsort -real -index 0 $edge_pins($edge)] {
    lassign $pin along name layer x y
    puts $file [format "  {%s %s %.3f %.3f}" $name $layer $x $y]
    incr total
  }
  puts $file "\}"
  puts "handoff: [llength $edge_pins($edge)] pins on the $edge edge"
}
close $file
puts "handoff: wrote $out/pin_order.tcl with $total pins"
