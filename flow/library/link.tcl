# Blocks linked in one session

set mode $::env(LINK_MODE)
set corner $::env(LINK_CORNER)
set label "$mode $corner"

proc db_libraries {} {
  lmap library [[ord::get_db] getLibs] { $library getName }
}

proc liberty_libraries {} {
  lmap library [get_libs -quiet *] { get_name $library }
}

# Take the one library that a read added
proc added {before after file} {
  set new [lmap name $after { if {$name in $before} continue; set name }]
  if {[llength $new] != 1} {
    error "link: FAIL $file added [llength $new] libraries to the session, where one is expected"
  }
  return [lindex $new 0]
}

# Read the technology, cells and memories
read_lef $::env(LINK_TECH_LEF)
foreach lef $::env(LINK_KIT_LEFS) {
  read_lef $lef
}

# Read the blocks' abstracts
foreach {instance cell lef lib} $::env(LINK_BLOCKS) {
  set before [db_libraries]
  read_lef $lef
  set lef_library($instance) [added $before [db_libraries] [file tail $lef]]
}

# Read the kit's libraries and the blocks' timing views of this mode
foreach lib $::env(LINK_KIT_LIBS) {
  read_liberty $lib
}
foreach {instance cell lef lib} $::env(LINK_BLOCKS) {
  set before [liberty_libraries]
  read_liberty $lib
  set liberty_library($instance) [added $before [liberty_libraries] [file tail $lib]]
  puts "link: $label read [file tail $lef] (LEF library $lef_library($instance)) and [file tail $lib] (library $liberty_library($instance))"
}

# Link the netlist that holds one of each
read_verilog $::env(LINK_NETLIST)
link_design $::env(LINK_TOP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that each instance takes its own block's views
set masters {}
foreach {instance cell lef lib} $::env(LINK_BLOCKS) {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "link: FAIL $label has no instance $instance"
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  set master_library [[$master getLib] getName]
  if {$master_name ne $cell || $master_library ne $lef_library($instance)} {
    error "link: FAIL $label instance $instance took master $master_name of LEF library $master_library, not $cell of [file tail $lef]"
  }
  lappend masters $master

  set liberty_cell [get_property [get_cells $instance] liberty_cell]
  if {$liberty_cell eq "" || $liberty_cell eq "NULL"} {
    error "link: FAIL $label instance $instance ($cell) has no Liberty cell"
  }
  set liberty_name [get_name $liberty_cell]
  set library [get_name [$liberty_cell liberty_library]]
  if {$liberty_name ne $cell || $library ne $liberty_library($instance)} {
    error "link: FAIL $label instance $instance took Liberty cell $liberty_name of $library, not $cell of [file tail $lib]"
  }

  # Compare the pins of the abstract and the timing view
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
  }
  set liberty_pins {}
  foreach port [get_lib_pins $library/$liberty_name/*] {
    if {![$port is_bus]} { lappend liberty_pins [get_name $port] }
  }
  set lef_pins [lsort $lef_pins]
  set liberty_pins [lsort $liberty_pins]
  if {$lef_pins ne $liberty_pins} {
    set only_lef [lmap pin $lef_pins { if {$pin in $liberty_pins} continue; set pin }]
    set only_liberty [lmap pin $liberty_pins { if {$pin in $lef_pins} continue; set pin }]
    error "link: FAIL $label instance $instance has [llength $lef_pins] signal pins in its LEF and\
      [llength $liberty_pins] in its Liberty cell, [join [lrange $only_lef 0 3] ", "] only in the LEF and\
      [join [lrange $only_liberty 0 3] ", "] only in the Liberty cell"
  }
  set signal_pins [llength $lef_pins]
  puts [format "link: %s instance %s master %s (%.3f x %.3f um, %d signal pins), Liberty cell %s of %s" $label \
    $instance $master_name [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    $signal_pins $liberty_name $library]
}
if {[llength [lsort -unique $masters]] != [llength $masters]} {
  error "link: FAIL $label instances share one master"
}

puts "link: $label linked [llength $masters] instances"
puts "link: $label done"
