# rake_slice_l8 floorplan

source [file join [file dirname [info script]] .. .. flow macro_rules.tcl]

# Sample buffer pairs, west and east edges
# Each pair is the four-lane block's west end: antenna 0's and antenna 1's columns facing
# across the 40 um channel, copy south and copy north with the four-lane core's band between
# them. Both pairs stand flush with the north edge, so the two bands lie at one height and
# the gaps below the pairs are free. The east pair is the west one mirrored: its antenna 0
# column stands on the east edge, unturned, with its pins facing west into the channel.
lassign [macro_size fakeram7_256x256] buffer_w buffer_h
set channel 40.0
set band 25.05
set copy_y(north) [expr {$core_y1 - $buffer_h}]
set copy_y(south) [expr {$copy_y(north) - $band - $buffer_h}]
set west_outer_x $core_x0
set west_inner_x [expr {$core_x0 + $buffer_w + $channel}]
set east_outer_x [expr {$core_x1 - $buffer_w}]
set east_inner_x [expr {$core_x1 - 2 * $buffer_w - $channel}]
foreach {copy half outer inner outer_orient inner_orient} {
  0 south west_outer_x west_inner_x MY R0
  1 north west_outer_x west_inner_x MY R0
  2 south east_outer_x east_inner_x R0 MY
  3 north east_outer_x east_inner_x R0 MY
} {
  put_macro [find_macro fakeram7_256x256 "g_copy\\\[$copy\\\]\\.u_bank\\.u_buf_ant0\\."] [set $outer] $copy_y($half) $outer_orient
  put_macro [find_macro fakeram7_256x256 "g_copy\\\[$copy\\\]\\.u_bank\\.u_buf_ant1\\."] [set $inner] $copy_y($half) $inner_orient
}
set west_x1 [expr {$west_inner_x + $buffer_w}]
set east_x0 $east_inner_x

# Combine buffer, in the central strip at mid height
# R0 puts its pins on the west side. The combiner's cells fill the strip on both sides of it.
lassign [macro_size fakeram_256x64] context_w context_h
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set combine_x [expr {$centre_x - $context_w / 2}]
set combine_y [expr {$core_y0 + ($core_y1 - $core_y0 - $context_h) / 2}]
put_macro [find_macro fakeram_256x64 {u_comb\.u_cbuf\.}] $combine_x $combine_y R0

# User contexts, on the north edge in the central strip
# Their pins face each other across a 12 um channel below the packet and report pins.
lassign [macro_size fakeram7_128x64] user_w user_h
set halo 2.0
set user_channel 12.0
set user_y [expr {$core_y1 - $user_h}]
put_macro [find_macro fakeram7_128x64 {u_ctx\.u_uctx\.u_ram$}] [expr {$centre_x - $user_channel / 2 - $user_w}] $user_y MY
put_macro [find_macro fakeram7_128x64 {u_ctx\.u_uctx\.g_high\.}] [expr {$centre_x + $user_channel / 2}] $user_y R0

# Finger contexts, on the edge nearest each lane
# Lanes 0, 1, 4 and 5 take the south edge and lanes 2, 3, 6 and 7 the north edge, each pair
# beside its column pair with the pins facing each other across a 10 um channel.
set context_channel 10.0
foreach {lanes x edge} [list \
  {0 1} [expr {$west_x1 + 2 * $halo}] south \
  {2 3} [expr {$west_x1 + 2 * $halo}] north \
  {4 5} [expr {$east_x0 - 2 * $halo - 2 * $context_w - $context_channel}] south \
  {6 7} [expr {$east_x0 - 2 * $halo - 2 * $context_w - $context_channel}] north] {
  set y [expr {$edge eq "south" ? $core_y0 : $core_y1 - $context_h}]
  lassign $lanes first second
  put_macro [find_macro fakeram_256x64 "u_ctx\\.g_fctx\\\[$first\\\]\\."] $x $y MY
  put_macro [find_macro fakeram_256x64 "u_ctx\\.g_fctx\\\[$second\\\]\\."] \
    [expr {$x + $context_w + $context_channel}] $y R0
}

# Tree memories, at the inner end of each lane
# The west half's memories face west and the east half's east, each toward its lane, with
# 14.4 um of combiner cells between them and the combine buffer. Lanes 0 and 4 lie lowest,
# above the south finger contexts. The band's height is kept free of them, since the east
# pair's sample words cross the strip there. Spread evenly, lanes 2 and 3 left 9.8 um between
# their keep-outs, and global routing overflowed by 69 tracks on M2, M4 and M6 beside them.
lassign [macro_size fakeregfile_128x64] tree_w tree_h
set combiner_width 14.4
set tree_x(west) [expr {$combine_x - $combiner_width - $tree_w}]
set tree_x(east) [expr {$combine_x + $context_w + $combiner_width}]
set tree_y(0) [expr {$core_y0 + $context_h + 2 * $halo}]
set tree_y(2) [expr {$copy_y(south) + $buffer_h - $tree_h}]
set tree_y(1) [expr {($tree_y(0) + $tree_y(2)) / 2}]
set tree_y(3) $copy_y(north)
foreach lane {0 1 2 3 4 5 6 7} {
  set level [expr {$lane % 4}]
  if {$lane < 4} {
    set half west
    set orient R0
  } else {
    set half east
    set orient MY
  }
  put_macro [find_macro fakeregfile_128x64 "g_lane\\\[$lane\\\]\\.u_lane\\.u_tree\\.u_tree_mem\\."] \
    $tree_x($half) $tree_y($level) $orient
}

source [file join [file dirname [info script]] .. .. flow keep_outs.tcl]
