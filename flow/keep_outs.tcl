# Macro keep-outs and reserved tracks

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
