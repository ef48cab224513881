# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set stripe_height 5.0

# Place the cells once
# The pins come with the floorplan, so the stage skips its own placement. The chains are
# ordered by this placement and the next one starts afresh with them stitched.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Find the clock of every scan flop
set clock_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach register [all_registers -clock $clock_name -edge_triggered] {
    dict set clock_of [[sta::sta_to_db_inst $register] getName] $clock_name
  }
}
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    error "scan: $name has no clock"
  }
  dict lappend flops_by_clock [dict get $clock_of $name] $inst
}

# Order each clock's flops along a serpentine of horizontal stripes
# The smaller clock comes first, so only one chain passes from one clock to the other.
proc serpentine {flops stripe_height dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / ($stripe_height * $dbu))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
# Keep the flops behind one clock gate together
# The gate's branch of the tree is balanced against the free branches only coarsely, so a
# scan link between a gated flop and a free neighbour needs hold buffers. Each gate's flops
# go into the order at once, where the serpentine meets the first of them.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
proc group_gated {flops} {
  set members [dict create]
  foreach inst $flops {
    set group [clock_group $inst]
    if {$group ne ""} {
      dict lappend members $group $inst
    }
  }
  set grouped {}
  set done [dict create]
  foreach inst $flops {
    set group [clock_group $inst]
    if {$group eq ""} {
      lappend grouped $inst
    } elseif {![dict exists $done $group]} {
      lappend grouped {*}[dict get $members $group]
      dict set done $group 1
    }
  }
  puts "scan: [dict size $members] clock gates, their flops kept together"
  return $grouped
}

set order {}
set clocks [lmap item [lsort -integer -index 0 [lmap clock_name [dict keys $flops_by_clock] {
  list [llength [dict get $flops_by_clock $clock_name]] $clock_name
}]] {lindex $item 1}]
foreach clock_name $clocks {
  set flops [group_gated [serpentine [dict get $flops_by_clock $clock_name] $stripe_height $dbu]]
  puts "scan: [llength $flops] flops on $clock_name"

  # Keep a synchronizer's first stage from ending a clock's run
  # The lockup latch that follows would read the first stage, which the crossing rules bar.
  set last [expr {[llength $flops] - 1}]
  set position $last
  while {$position > 0 && [regexp {\.stage1\$} [[lindex $flops $position] getName]]} {
    incr position -1
  }
  if {$position != $last} {
    set moved [lindex $flops $last]
    set flops [lreplace $flops $last $last [lindex $flops $position]]
    set flops [lreplace $flops $position $position $moved]
  }
  lappend order {*}$flops
}

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Keep every chain from ending on a synchronizer's first stage
# The scan output would otherwise read the first stage directly, which the crossing rules bar.
set chains [lmap flops $chains {
  set last [expr {[llength $flops] - 1}]
  set position $last
  while {$position > 0 && [regexp {\.stage1\$} [[lindex $flops $position] getName]]} {
    incr position -1
  }
  if {$position != $last} {
    set moved [lindex $flops $last]
    set flops [lreplace $flops $last $last [lindex $flops $position]]
    set flops [lreplace $flops $position $position $moved]
  }
  set flops
}]

# Return the net on an output pin, making one if the pin is open
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the cells that drove only it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

# Stitch the chains
# Where a chain passes to the other clock, a latch that is open while the launching clock
# is low holds the data for half a period, so the capturing flop cannot take it a cycle
# early whichever tree comes later.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
file mkdir [file dirname $::env(SCAN_CHAINS)]
set chain_file [open $::env(SCAN_CHAINS) w]
puts $chain_file "chain\tposition\tkind\tinstance\tclock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  set previous_clock ""
  set position 0
  foreach inst $flops {
    set clock_name [dict get $clock_of [$inst getName]]
    if {$previous_clock ne "" && $clock_name ne $previous_clock} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      lassign [$previous getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [output_net $lockup Q "scan_lockup_${chain}_${lockups}_q"]
      puts $chain_file "$chain\t$position\tlockup\t[$lockup getName]\t$previous_clock"
      incr lockups
      incr position
    }
    [$inst findITerm SI] connect $previous_net
    puts $chain_file "$chain\t$position\tflop\t[$inst getName]\t$clock_name"
    set previous_net [output_net $inst QN "scan_link_${chain}_$position"]
    set previous $inst
    set previous_clock $clock_name
    incr position
  }

  # Drive the scan output from the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$old_net ne "NULL"} {
    remove_dangling $old_net
  }
  puts "scan: chain $chain has [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $chain_file
puts "scan: $total flops in $chain_count chains, $lockups lockup latches, list in $::env(SCAN_CHAINS)"
