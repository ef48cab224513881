# rake_slice pin placement

# The top is routed to release 1.2's pins, so every pin is placed from that layout's table
# (scripts/pin_table.py) and never follows the cells. The derivative has a table of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Read the pin table
# PIN_TABLE names the table of another layout. The four-lane block's lies beside this script.
if {[info exists ::env(PIN_TABLE)]} {
  set table_file $::env(PIN_TABLE)
} else {
  set table_file [file join [file dirname [info script]] pin_positions.tsv]
}
set handle [open $table_file]
set columns {}
set header_seen 0
array unset table
while {[gets $handle line] >= 0} {
  if {[regexp {^# units (\d+) per um, die (.+)$} $line -> units table_die]} {
    if {$units != $dbu || $table_die ne $die_box} {
      error "pins: the table is for $units units per um and die $table_die, the design has $dbu and $die_box"
    }
    set header_seen 1
    continue
  }
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {$columns eq {}} {
    set columns $fields
    continue
  }
  set row {}
  foreach column $columns value $fields {
    dict set row $column $value
  }
  set table([dict get $row pin]) $row
}
close $handle
if {!$header_seen || ![array exists table]} {
  error "pins: $table_file has no units line or no pins"
}

# Match the ports with the table's rows
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set untabled [lmap name $ports {expr {[info exists table($name)] ? [continue] : $name}}]
set unused [lmap name [array names table] {expr {$name in $ports ? [continue] : $name}}]
set problems {}
if {[llength $untabled]} {
  lappend problems "[llength $untabled] ports without a row in the table ([join [lrange [lsort -dictionary $untabled] 0 9] {, }])"
}
if {[llength $unused]} {
  lappend problems "[llength $unused] rows of the table without a port ([join [lrange [lsort -dictionary $unused] 0 9] {, }])"
}
if {[llength $problems]} {
  error "pins: [join $problems {, }]"
}

# Place each pin by its centre and size
foreach name $ports {
  set row $table($name)
  place_pin -pin_name $name -layer [dict get $row layer] \
    -location [list [expr {[dict get $row x] / double($dbu)}] [expr {[dict get $row y] / double($dbu)}]] \
    -pin_size [list [expr {[dict get $row width] / double($dbu)}] [expr {[dict get $row height] / double($dbu)}]]
}
puts "pins: [llength $ports] pins placed as in [file tail $table_file]"
