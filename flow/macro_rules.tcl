# Core figures and macro placement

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
