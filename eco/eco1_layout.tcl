# ECO 1 on the released layout

# Read both corners and the released routed layout
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [split [string trim [read [open $::env(ECO_DONT_USE)]]] "\n"]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)

# Note every cell's place and every net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins [$net getName] [net_pins $net]
}

# Time the released layout
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "eco1: released layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Read the edit list
set edits {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  lappend edits [split $line "\t"]
}
close $file
puts "eco1: [llength $edits] edits in $::env(ECO_EDITS)"

# Find each released net that the patch joins, before any pin moves
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}
set found [dict create]
foreach edit $edits {
  lassign $edit kind name pin ref
  if {$kind ne "join" || [dict exists $found $ref]} continue
  if {[string match "pin:*" $ref]} {
    set target [string range $ref 4 end]
    set slash [string last "/" $target]
    set iterm [[instance [string range $target 0 [expr {$slash - 1}]]] findITerm [string range $target [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco1: no net on $target"
    }
    dict set found $ref [$iterm getNet]
  } elseif {[string match "port:*" $ref]} {
    # Join a port behind its input buffer, which sign-off wants between every port and logic
    set bterm [$block findBTerm [string range $ref 5 end]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco1: no port net for $ref"
    }
    set buffered ""
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match "BUF*" [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set buffered [$output getNet]
          }
        }
        break
      }
    }
    if {$buffered eq ""} {
      error "eco1: port [string range $ref 5 end] has no input buffer"
    }
    dict set found $ref $buffered
  }
}
puts "eco1: [dict size $found] released nets found"

# Take out the fill under the new cells
global_route -start_incremental
set removed 0
foreach edit $edits {
  lassign $edit kind name
  if {$kind ne "remove"} continue
  set inst [instance $name]
  if {![string match "FILLER_*" $name] || ![[$inst getMaster] isFiller] && ![string match "DECAP*" [[$inst getMaster] getName]]} {
    error "eco1: $name is not fill"
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco1: $removed fill cells removed"

# Add the cells and nets
set orients {N R0 FS MX FN MY S R180}
set added 0
foreach edit $edits {
  lassign $edit kind name master x y orient
  if {$kind eq "cell"} {
    set lib_cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $lib_cell $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  } elseif {$kind eq "net"} {
    dict set found "net:$name" [odb::dbNet_create $block $name]
  }
}
puts "eco1: $added cells added"

# Join the pins, new ones and the released pins that the patch takes over
set joined 0
foreach edit $edits {
  lassign $edit kind name pin ref
  if {$kind ne "join"} continue
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [dict get $found $ref]
  incr joined
}
global_connect
puts "eco1: $joined pins joined"

# Check that every new signal pin is joined and every new net driven and read
set open 0
foreach edit $edits {
  lassign $edit kind name
  if {$kind eq "cell"} {
    foreach iterm [[instance $name] getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        puts "eco1: open pin $name/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  } elseif {$kind eq "net"} {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
      puts "eco1: net $name has $drivers drivers and $loads loads"
      incr open
    }
  }
}
if {$open} {
  error "eco1: $open open pins or badly driven nets"
}
check_placement -verbose

# Drop the wires of every net whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set file [open $reports/nets_touched.txt w]
puts $file [join [lsort $touched] "\n"]
close $file
puts "eco1: [llength $touched] nets to route"

# Route the changed nets
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco1: after global routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $reports/eco1_grt.odb

# Route the changed nets in detail
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the gaps that the new cells left, and connect the supplies
filler_placement -prefix ECO1_FILL_ {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement

# Check that no released cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco1: $name moved or changed"
    incr moved
  }
}
if {$moved} {
  error "eco1: $moved released cells moved or changed"
}

# Time the new wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "eco1: after detailed routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_OUT)
