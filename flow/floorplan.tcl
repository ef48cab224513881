# rake_slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts "floorplan: core [format {%.3f x %.3f} [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]] um"

# Find the macros by master and instance path
# Names lose their backslashes here, so g_copy\[1\] reads as g_copy[1].
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Place one macro with its lower-left corner at x y
# The macros' pins sit on M4 at a 0.048 um pitch from their origin, so y is kept on the
# M4 track grid, inside the core. x is kept on the site grid.
proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set site 0.054
  set x [expr {$core_x0 + round(($x - $core_x0) / $site) * $site}]
  set y [expr {round($y / 0.048) * 0.048}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  if {$x + $width > $core_x1 + 1e-6} {
    set x [expr {$x - $site}]
  }
  if {$y < $core_y0} {
    set y [expr {$y + 0.048}]
  }
  if {$y + $height > $core_y1} {
    set y [expr {$y - 0.048}]
  }

  # Keep a vertical track inside the pin column
  # The M4 pins are 0.024 um wide at the pin edge, and the router reaches them cleanly only
  # where an M3 track (0.009 + n x 0.036 um) crosses them. On every second site none
  # does, and the pins are then reached through one M5 track along the edge, which shorts.
  set edge [expr {$orientation eq "MY" ? $x + $width - 0.024 : $x}]
  set edge_nm [expr {round($edge * 1000)}]
  set track_nm [expr {9 + 36 * int(ceil(($edge_nm - 9) / 36.0))}]
  if {$track_nm > $edge_nm + 24} {
    set x [expr {$x - $site >= $core_x0 - 1e-6 ? $x - $site : $x + $site}]
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-18s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc macro_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lib_master [[ord::get_db] findMaster $master]
  return [list [expr {[$lib_master getWidth] / double($dbu)}] [expr {[$lib_master getHeight] / double($dbu)}]]
}

# Sample buffers, west part
# Column A (antenna 0) is mirrored so its pins face east into the channel, column B
# (antenna 1) keeps R0 so its pins face west. Copy 0 sits in the south half, copy 1 in
# the north half, and the ingress band lies between them.
lassign [macro_size fakeram7_256x256] buffer_w buffer_h
set channel 40.0
set column_a_x $core_x0
set column_b_x [expr {$core_x0 + $buffer_w + $channel}]
foreach copy {0 1} {
  if {$copy == 0} {
    set y $core_y0
  } else {
    set y [expr {$core_y1 - $buffer_h}]
  }
  put_macro [find_macro fakeram7_256x256 "g_copy\\\[$copy\\\]\\.u_bank\\.u_buf_ant0\\."] $column_a_x $y MY
  put_macro [find_macro fakeram7_256x256 "g_copy\\\[$copy\\\]\\.u_bank\\.u_buf_ant1\\."] $column_b_x $y R0
}
set west_x1 [expr {$column_b_x + $buffer_w}]

# Combine buffer, east edge
# R0 puts its pins on the west side, facing the combiner logic.
lassign [macro_size fakeram_256x64] context_w context_h
set combine_x [expr {$core_x1 - $context_w}]
set combine_y [expr {$core_y0 + ($core_y1 - $core_y0 - $context_h) / 2}]
put_macro [find_macro fakeram_256x64 {u_comb\.u_cbuf\.}] $combine_x $combine_y R0

# Tree memories, at the east end of each lane
# Lanes 0 and 1 lie in the south half, 2 and 3 in the north half. The outer lanes' memories
# are flush with the core edge, the inner ones sit mid-band, so each gap is over 14 um.
lassign [macro_size fakeregfile_128x64] tree_w tree_h
set combiner_width 14.4
set tree_x [expr {$combine_x - $combiner_width - $tree_w}]
set band [expr {($core_y1 - $core_y0) / 4}]
set tree_y(0) $core_y0
set tree_y(1) [expr {$core_y0 + $band + ($band - $tree_h) / 2}]
set tree_y(2) [expr {$core_y1 - ($tree_y(1) - $core_y0) - $tree_h}]
set tree_y(3) [expr {$core_y1 - $tree_h}]
foreach lane {0 1 2 3} {
  put_macro [find_macro fakeregfile_128x64 "g_lane\\\[$lane\\\]\\.u_lane\\.u_tree\\.u_tree_mem\\."] \
    $tree_x $tree_y($lane) R0
}

# Finger contexts and user context, on the south and north edges
# Lanes 0 and 1 use the south edge, lanes 2 and 3 the north edge. The user context sits on
# the north edge next to the packet and report pins.
set gap 19.0
set context_x(0) [expr {$west_x1 + $gap}]
set context_x(1) [expr {$context_x(0) + $context_w + $gap}]
put_macro [find_macro fakeram_256x64 {u_ctx\.g_fctx\[0\]\.}] $context_x(0) $core_y0 R0
put_macro [find_macro fakeram_256x64 {u_ctx\.g_fctx\[1\]\.}] $context_x(1) $core_y0 R0
put_macro [find_macro fakeram_256x64 {u_ctx\.g_fctx\[2\]\.}] $context_x(0) [expr {$core_y1 - $context_h}] R0
put_macro [find_macro fakeram_256x64 {u_ctx\.g_fctx\[3\]\.}] $context_x(1) [expr {$core_y1 - $context_h}] R0
lassign [macro_size fakeram7_128x64] user_w user_h
set user_x [expr {$context_x(1) + $context_w + $gap}]
put_macro [find_macro fakeram7_128x64 {u_ctx\.u_uctx\.}] $user_x [expr {$core_y1 - $user_h}] R0

# Keep-outs round the macros
# A hard blockage covers each macro and its 2 um keep-out, so that global placement sees
# the whole area as taken. The tap step cuts the rows there too. In front of the pins a
# further 4 um strip is soft, which keeps global placement out so the buses can escape,
# while repair and hold buffers may still go there.
set halo 2.0
set face_depth 4.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {max($x0 - $halo, $core_x0)}] [expr {max($y0 - $halo, $core_y0)}] \
    [expr {min($x1 + $halo, $core_x1)}] [expr {min($y1 + $halo, $core_y1)}]]
  if {[$inst getOrient] in {MY R180}} {
    set face [list [expr {$x1 + $halo}] $y0 [expr {min($x1 + $halo + $face_depth, $core_x1)}] $y1]
  } else {
    set face [list [expr {max($x0 - $halo - $face_depth, $core_x0)}] $y0 [expr {$x0 - $halo}] $y1]
  }
  create_blockage -region $face -soft
}

# Reserve every third M7 track for the top level
# Tracks are counted from the die's west edge, starting at 1, and tracks 3, 6, 9 and so on
# get a routing obstruction over the whole die height, as wide as a wire.
set m7 [[ord::get_db_tech] findLayer M7]
set track_grid [$block findTrackGrid $m7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
set index 0
foreach x [lsort -integer [$track_grid getGridX]] {
  incr index
  if {$index % 3 != 0} continue
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved of $index"
