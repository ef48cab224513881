# ECO 2 on release 1.4's layout

# Read both corners and the routed layout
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
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Time the start
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "eco2: release 1.4's layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets that carry one read_word bit through buffers and inverters, with their polarity
# The flops give QN only, so the bit's own net is inverted (polarity 1).
proc bit_family {net} {
  set family [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set polarity [dict get $family [$current getName]]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set next [output_net $inst]
      if {$next eq "NULL" || [dict exists $family [$next getName]]} continue
      dict set family [$next getName] [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
      lappend queue $next
    }
  }
  return $family
}

# Cells in the fan-in of a pin, up to a depth, stopping at registers and macros
proc fanin_cells {iterm depth} {
  set cells {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $cells
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend cells {*}[fanin_cells $input [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $cells]
}

# Register pins in the fan-out of a cell
proc fanout_registers {inst depth} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(SDF|DFF|DLL)} [[$load getMaster] getName]] || [[$load getMaster] isBlock] || $depth == 0} {
      lappend found "[$load getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend found {*}[fanout_registers $load [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# Find the symbol arm of each value
# The arm is where bit 0 of read_word enters the logic in front of the beat queue's four
# entries. Its gates must feed those entries' D pins and nothing else, or the change would
# reach the write-back too.
set arms [dict create]
for {set value 0} {$value < 4} {incr value} {
  set base [expr {16 * $value}]
  set entries {}
  set entry_pins {}
  for {set entry 0} {$entry < 4} {incr entry} {
    set flop [instance "u_comb.g_fifo\[$entry\].data\[$base\]\$_DFF_P_"]
    lappend entries $flop
    lappend entry_pins "[$flop getName]/D"
  }
  set bit0 [[[instance "u_comb.read_word\[$base\]\$_DFF_P_"] findITerm QN] getNet]
  set family [bit_family $bit0]
  set cone {}
  foreach flop $entries {
    lappend cone {*}[fanin_cells [$flop findITerm D] 6]
  }
  set arm {}
  foreach inst [lsort -unique $cone] {
    set master [[$inst getMaster] getName]
    set out [output_net $inst]
    if {[regexp {^(BUF|INV|HB)} $master] && $out ne "NULL" && [dict exists $family [$out getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getNet] getName]
      if {![dict exists $family $name]} continue
      set others {}
      foreach pin [fanout_registers $inst 6] {
        if {$pin ni $entry_pins} {
          lappend others $pin
        }
      }
      if {[llength $others]} {
        error "eco2: [$inst getName] on value $value's arm also reaches $others"
      }
      lappend arm [list $iterm [dict get $family $name]]
      puts "eco2: value $value arm [$inst getName]/[[$iterm getMTerm] getName] ($master) on $name, polarity [dict get $family $name]"
    }
  }
  if {![llength $arm]} {
    error "eco2: no symbol arm found for value $value"
  }
  dict set arms $value $arm
}

# Spare cells by kind
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} kind
  dict lappend spares $kind $inst
}
set used [dict create]

# Take the nearest free spare of a kind and wire it
# The tied inputs that the gate uses are taken off their tie nets; the others stay tied.
set record {}
proc use_spare {kind label target queue inputs} {
  global spares used block dbu record
  set best NULL
  set best_distance Inf
  lassign $target tx ty
  foreach inst [dict get $spares $kind] {
    if {[dict exists $used [$inst getName]]} continue
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $tx, $y - $ty)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco2: no free spare $kind for $label"
  }
  dict set used [$best getName] 1
  $best setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
  }
  set out [odb::dbNet_create $block eco2_$label]
  [$best findITerm Y] connect $out
  $best setDoNotTouch 1
  lassign [centre $best] x y
  lassign $queue qx qy
  lappend record [list $label [$best getName] $kind \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
    [format %.1f [expr {hypot($x - $qx, $y - $qy) / double($dbu)}]]]
  return $out
}

# Build the detector and the fix of each value
# From the inverted bits n1 to n15: t1 = n1..n4, t2 = n12 n13 and t3 = n5..n11 all high,
# z = bits 14 to 1 clear, and the value is -32768 when z is high and bit 15 set. Bit 0 then
# leaves set: on a true arm input the fix is r0 | (z & b15), on an inverted one
# n0 & ~(z & b15).
for {set value 0} {$value < 4} {incr value} {
  set base [expr {16 * $value}]
  for {set bit 1} {$bit < 16} {incr bit} {
    set n($bit) [[[instance "u_comb.read_word\[[expr {$base + $bit}]\]\$_DFF_P_"] findITerm QN] getNet]
  }
  set arm [dict get $arms $value]
  set queue_points {}
  foreach item $arm {
    lappend queue_points [centre [[lindex $item 0] getInst]]
  }
  set qx 0
  set qy 0
  foreach point $queue_points {
    lassign $point x y
    set qx [expr {$qx + $x / [llength $queue_points]}]
    set qy [expr {$qy + $y / [llength $queue_points]}]
  }
  lassign [centre [instance "u_comb.read_word\[[expr {$base + 8}]\]\$_DFF_P_"]] rx ry
  set near_bits [list [expr {($rx + $qx) / 2}] [expr {($ry + $qy) / 2}]]
  set near_queue [list $qx $qy]
  set prefix v$value

  set t1 [use_spare AND4x1 ${prefix}_t1 $near_bits $near_queue [list A $n(1) B $n(2) C $n(3) D $n(4)]]
  set u1 [use_spare NAND3x1 ${prefix}_u1 $near_bits $near_queue [list A $n(5) B $n(6) C $n(7)]]
  set u2 [use_spare NAND2x1 ${prefix}_u2 $near_bits $near_queue [list A $n(8) B $n(9)]]
  set u3 [use_spare NAND2x1 ${prefix}_u3 $near_bits $near_queue [list A $n(10) B $n(11)]]
  set t2 [use_spare AND2x2 ${prefix}_t2 $near_bits $near_queue [list A $n(12) B $n(13)]]
  set t3 [use_spare NOR3x1 ${prefix}_t3 $near_bits $near_queue [list A $u1 B $u2 C $u3]]
  set z [use_spare AND4x1 ${prefix}_z $near_queue $near_queue [list A $t1 B $t2 C $t3 D $n(14)]]
  set b15 [use_spare INVx1 ${prefix}_b15 $near_queue $near_queue [list A $n(15)]]

  set fixed [dict create]
  foreach item $arm {
    lassign $item iterm polarity
    set original [$iterm getNet]
    set key [$original getName]
    if {![dict exists $fixed $key]} {
      if {$polarity == 0} {
        dict set fixed $key [use_spare AO22x1 ${prefix}_fix $near_queue $near_queue \
          [list A1 $z A2 $b15 B1 $original]]
      } else {
        set m [use_spare NAND2x1 ${prefix}_min_n $near_queue $near_queue [list A $z B $b15]]
        dict set fixed $key [use_spare AND2x2 ${prefix}_fix_n $near_queue $near_queue [list A $original B $m]]
      }
    }
    $iterm disconnect
    $iterm connect [dict get $fixed $key]
  }
}
global_connect

# Write the ECO record
set file [open $reports/eco2_gates.tsv w]
puts $file "gate\tspare\tcell\tx_um\ty_um\tqueue_um"
foreach row $record {
  puts $file [join $row \t]
}
close $file
set file [open $reports/spares_used.txt w]
puts $file "# spare cells that ECO 2 uses"
puts $file [join [lsort [dict keys $used]] "\n"]
close $file
set longest 0
foreach row $record {
  set longest [expr {max($longest, [lindex $row 5])}]
}
puts "eco2: [llength $record] spare gates used, the farthest [format %.1f $longest] um from the queue"

# Check that every used spare is driven and read
foreach name [dict keys $used] {
  set inst [instance $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "eco2: open pin $name/[[$iterm getMTerm] getName]"
    }
  }
  set out [output_net $inst]
  if {[llength [$out getITerms]] < 2} {
    error "eco2: $name drives nothing"
  }
}
if {[info exists ::env(ECO_DRY_RUN)]} {
  puts "eco2: dry run, nothing written"
  exit 0
}

# Drop the wires of every net whose pins changed
global_route -start_incremental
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
puts "eco2: [llength $touched] nets to route"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Check that no cell was added, moved, resized or removed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    puts "eco2: $name added"
    incr changed
  } elseif {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco2: $name moved or changed"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  puts "eco2: [expr {[dict size $places] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
if {$changed} {
  error "eco2: $changed cells added, moved, resized or removed"
}

# Time the new wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts "eco2: after detailed routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach row $record {
  set pin "[lindex $row 1]/Y"
  report_checks -through [get_pins $pin] -path_delay max -format end -digits 1
  report_checks -through [get_pins $pin] -path_delay min -format end -digits 1
}
write_db $::env(ECO_OUT)
