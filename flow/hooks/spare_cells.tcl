# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile_size 25.0
set interface_reach 40.0
set interfaces {smp pkt rpt sym}

# Read the cluster contents
# Each line gives a master, how many a cluster holds and the tie cell that holds its inputs.
set contents {}
set table [open [file join [file dirname [info script]] .. spare_cells.tsv]]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] master_name count tie
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  lappend contents [list $master $count $tie]
}
close $table
set tie_hi [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_lo [$db findMaster TIELOx1_ASAP7_75t_L]

# Order the cells of a cluster
# The tie cells stand in the middle, so that their nets stay short.
set half [expr {[llength $contents] / 2}]
set layout {}
foreach entry [lrange $contents 0 [expr {$half - 1}]] {
  lassign $entry master count tie
  for {set index 0} {$index < $count} {incr index} {
    lappend layout [list $master $index $tie]
  }
}
lappend layout [list $tie_hi 0 tie] [list $tie_lo 0 tie]
foreach entry [lrange $contents $half end] {
  lassign $entry master count tie
  for {set index 0} {$index < $count} {incr index} {
    lappend layout [list $master $index $tie]
  }
}
set cluster_width 0
foreach cell $layout {
  incr cluster_width [[lindex $cell 0] getWidth]
}

# Find the port registers of the stream interfaces
# A port register is a flop within three cells of an interface's data, valid, ready, last
# or user port: forward from an input, backward from an output.
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc is_signal {iterm} {
  expr {[$iterm getSigType] ni {POWER GROUND}}
}
proc port_registers {net depth forward} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$forward != [$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 1 && ![[$inst getMaster] isBlock]} {
      foreach other [$inst getITerms] {
        if {![is_signal $other] || [$other getNet] eq "NULL"} continue
        if {$forward != [$other isOutputSignal]} continue
        lappend found {*}[port_registers [$other getNet] [expr {$depth - 1}] $forward]
      }
    }
  }
  return $found
}
set register_points {}
foreach interface $interfaces {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match ${interface}_t* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    lappend registers {*}[port_registers [$bterm getNet] 3 [expr {[$bterm getIoType] eq "INPUT"}]]
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    error "spare: no port registers found for ${interface}_"
  }
  foreach inst $registers {
    set box [$inst getBBox]
    lappend register_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  puts "spare: [llength $registers] port registers of ${interface}_"
}

# Collect what a cluster must not cover
# Fixed cells (taps, macros) and every placement blockage, soft ones too, since those keep
# the macros' pin faces free for their buses.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free stretches of one row between two x values, as sorted site intervals
proc free_stretches {row x0 x1 obstacles} {
  set box [$row getBBox]
  set site [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set low [expr {max($x0, [$box xMin])}]
  set high [expr {min($x1, [$box xMax])}]
  set low [expr {$origin_x + (($low - $origin_x + $site - 1) / $site) * $site}]
  set high [expr {$origin_x + (($high - $origin_x) / $site) * $site}]
  if {$high <= $low} {
    return {}
  }
  set stretches [list [list $low $high]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax]} continue
    set cut {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$ox1 <= $a || $ox0 >= $b} {
        lappend cut $stretch
        continue
      }
      set left [expr {$origin_x + (($ox0 - $origin_x) / $site) * $site}]
      set right [expr {$origin_x + (($ox1 - $origin_x + $site - 1) / $site) * $site}]
      if {$left > $a} {
        lappend cut [list $a $left]
      }
      if {$right < $b} {
        lappend cut [list $right $b]
      }
    }
    set stretches $cut
  }
  return $stretches
}

# Distance from a tile to the nearest port register
proc tile_distance {x0 y0 x1 y1 points} {
  set best Inf
  foreach point $points {
    lassign $point x y
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

# Place one cluster in a tile
# The cluster goes into the free stretch nearest the tile's centre, in one row, and its
# cells are fixed and kept from repair. Spare inputs are tied, outputs left open, and the
# flop's clock pin joins core_clk so that the tree balances it.
set clock_net [[$block findBTerm core_clk] getNet]
proc place_cluster {block clock_net prefix row x layout} {
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x y
  set hi_net [odb::dbNet_create $block ${prefix}_hi]
  set lo_net [odb::dbNet_create $block ${prefix}_lo]
  foreach cell $layout {
    lassign $cell master index tie
    regsub {_ASAP7_75t_.*$} [$master getName] {} kind
    set name ${prefix}_[string tolower $kind]_$index
    if {$tie eq "tie"} {
      set name ${prefix}_[string tolower $kind]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {![is_signal $iterm]} continue
      set pin [[$iterm getMTerm] getName]
      if {$tie eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect [expr {[string match TIEHI* [$master getName]] ? $hi_net : $lo_net}]
      } elseif {[$iterm isInputSignal] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "hi" ? $hi_net : $lo_net}]
      }
    }
    $inst setDoNotTouch 1
    incr x [$master getWidth]
  }
  $hi_net setDoNotTouch 1
  $lo_net setDoNotTouch 1
}

# Free stretches of a tile that hold a cluster, nearest the centre first
proc rank_places {block x0 y0 x1 y1 centre_x centre_y obstacles cluster_width} {
  set places {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    foreach stretch [free_stretches $row $x0 $x1 $obstacles] {
      lassign $stretch a b
      if {$b - $a < $cluster_width} continue
      set x [expr {max($a, min($b - $cluster_width, $centre_x - $cluster_width / 2))}]
      set site [$row getSpacing]
      lassign [$row getOrigin] origin_x
      set x [expr {$origin_x + (($x - $origin_x) / $site) * $site}]
      if {$x < $a} {
        incr x $site
      }
      set cost [expr {hypot($x + $cluster_width / 2 - $centre_x, ([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
      lappend places [list $cost $row $x]
    }
  }
  return [lsort -real -index 0 $places]
}

# Lay the grid over the core
set core [$block getCoreArea]
set tile [expr {round($tile_size * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]
set record [open $::env(REPORTS_DIR)/spare_cells.tsv w]
puts $record "tile\tcluster\tx_um\ty_um\tinterface_um"
set clusters 0
set instances 0
set second 0
for {set row_index 0} {$row_index < $tile_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile}]
    set y0 [expr {[$core yMin] + $row_index * $tile}]
    set x1 [expr {min($x0 + $tile, [$core xMax])}]
    set y1 [expr {min($y0 + $tile, [$core yMax])}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set distance [expr {[tile_distance $x0 $y0 $x1 $y1 $register_points] / double($dbu)}]
    set wanted [expr {$distance <= $interface_reach ? 2 : 1}]

    # Place each cluster in the free stretch nearest the tile's centre
    # A second cluster keeps three rows from the first where the tile has room for it, and
    # otherwise sits beside it.
    set used {}
    for {set index 0} {$index < $wanted} {incr index} {
      set places [rank_places $block $x0 $y0 $x1 $y1 $centre_x $centre_y $obstacles $cluster_width]
      set apart {}
      foreach place $places {
        set y [[lindex $place 1] getBBox]
        set clear 1
        foreach taken $used {
          if {abs([$y yMin] - $taken) < 3 * [$y dy]} {
            set clear 0
          }
        }
        if {$clear} {
          lappend apart $place
        }
      }
      if {[llength $apart]} {
        set places $apart
      }
      if {![llength $places]} break
      lassign [lindex $places 0] cost row x
      set y [[$row getBBox] yMin]
      set letter [lindex {a b} $index]
      set prefix [format "spare_%02d_%02d_%s" $column $row_index $letter]
      place_cluster $block $clock_net $prefix $row $x $layout
      lappend used $y
      lappend obstacles [list $x $y [expr {$x + $cluster_width}] [[$row getBBox] yMax]]
      incr clusters
      incr instances [llength $layout]
      if {$letter eq "b"} {
        incr second
      }
      puts $record [format "%02d_%02d\t%s\t%.3f\t%.3f\t%.1f" $column $row_index $letter \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
    }
  }
}
close $record
global_connect

puts [format "spare: %d clusters (%d second ones near the stream interfaces), %d instances, %.1f um2" \
  $clusters $second $instances [expr {$clusters * $cluster_width * 0.27 / $dbu}]]
