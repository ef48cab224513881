# rake_slice floorplan

source [file join [file dirname [info script]] macro_rules.tcl]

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

source [file join [file dirname [info script]] keep_outs.tcl]
