# rake_slice_l8 floorplan

source [file join [file dirname [info script]] .. .. flow macro_rules.tcl]

# Sample buffer pairs, west and east edges
# Each pair is the four-lane block's: antenna 0's and antenna 1's columns facing across the
# 40 um channel, copy south and copy north with the ingress band of the four-lane core between
# them. Both pairs stand flush with the south edge, so the two bands lie at one height and the
# corners above the pairs are free. The east pair is the west one mirrored: its antenna 0
# column stands on the east edge, unturned, with its pins facing west into the channel.
lassign [macro_size fakeram7_256x256] buffer_w buffer_h
set channel 40.0
set band 25.05
set copy_y(south) $core_y0
set copy_y(north) [expr {$core_y0 + $buffer_h + $band}]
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

# Combine buffer, in the central strip at mid height
# R0 puts its pins on the west side. The combiner's cells fill the strip on both sides of it.
lassign [macro_size fakeram_256x64] context_w context_h
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set combine_x [expr {$centre_x - $context_w / 2}]
set combine_y [expr {$core_y0 + ($core_y1 - $core_y0 - $context_h) / 2}]
put_macro [find_macro fakeram_256x64 {u_comb\.u_cbuf\.}] $combine_x $combine_y R0

# Contexts along the north edge, centred on the packet and report pins
# The row holds five pairs whose pins face each other across a 12 um channel: the finger
# contexts of lanes 3, 2, 1 and 0 west of the centre, the two user contexts in the middle and
# those of lanes 4 to 7 east of it. Pairs stand back to back with both keep-outs between them.
lassign [macro_size fakeram7_128x64] user_w user_h
set halo 2.0
set context_channel 12.0
set pair_w [expr {2 * $context_w + $context_channel}]
set row_w [expr {5 * $pair_w + 4 * 2 * $halo}]
set context_y [expr {$core_y1 - $context_h}]
set pair_x [expr {$centre_x - $row_w / 2}]
foreach {west_name east_name} {
  {u_ctx\.g_fctx\[3\]\.} {u_ctx\.g_fctx\[2\]\.}
  {u_ctx\.g_fctx\[1\]\.} {u_ctx\.g_fctx\[0\]\.}
  user user
  {u_ctx\.g_fctx\[4\]\.} {u_ctx\.g_fctx\[5\]\.}
  {u_ctx\.g_fctx\[6\]\.} {u_ctx\.g_fctx\[7\]\.}
} {
  set east_x [expr {$pair_x + $context_w + $context_channel}]
  if {$west_name eq "user"} {
    set user_y [expr {$core_y1 - $user_h}]
    put_macro [find_macro fakeram7_128x64 {u_ctx\.u_uctx\.u_ram$}] $pair_x $user_y MY
    put_macro [find_macro fakeram7_128x64 {u_ctx\.u_uctx\.g_high\.}] $east_x $user_y R0
  } else {
    put_macro [find_macro fakeram_256x64 $west_name] $pair_x $context_y MY
    put_macro [find_macro fakeram_256x64 $east_name] $east_x $context_y R0
  }
  set pair_x [expr {$pair_x + $pair_w + 2 * $halo}]
}

# Tree memories, at the inner end of each lane
# The west half's memories face west and the east half's east, each toward its lane, with
# 14.4 um of combiner cells between them and the combine buffer. Lanes 0 and 4 lie lowest,
# the lowest memories flush with the south edge and the highest kept below the context row.
lassign [macro_size fakeregfile_128x64] tree_w tree_h
set combiner_width 14.4
set tree_x(west) [expr {$combine_x - $combiner_width - $tree_w}]
set tree_x(east) [expr {$combine_x + $context_w + $combiner_width}]
set tree_top [expr {$context_y - 2 * $halo - $tree_h}]
set step [expr {($tree_top - $core_y0) / 3}]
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
    $tree_x($half) [expr {$core_y0 + $level * $step}] $orient
}

source [file join [file dirname [info script]] .. .. flow keep_outs.tcl]
