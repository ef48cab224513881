# rake_slice_l2 floorplan

source [file join [file dirname [info script]] .. .. flow macro_rules.tcl]

# Sample buffers, west edge
# The two buffers stand side by side, flush with the south edge: antenna 0's mirrored so its
# pins face east, antenna 1's unturned so its pins face west, with the channel between them.
# The ingress band lies above them.
lassign [macro_size fakeram7_256x256] buffer_w buffer_h
set channel 40.0
set column_a_x $core_x0
set column_b_x [expr {$core_x0 + $buffer_w + $channel}]
put_macro [find_macro fakeram7_256x256 {g_copy\[0\]\.u_bank\.u_buf_ant0\.}] $column_a_x $core_y0 MY
put_macro [find_macro fakeram7_256x256 {g_copy\[0\]\.u_bank\.u_buf_ant1\.}] $column_b_x $core_y0 R0
set west_x1 [expr {$column_b_x + $buffer_w}]

# Combine buffer, east edge
lassign [macro_size fakeram_256x64] context_w context_h
set combine_x [expr {$core_x1 - $context_w}]
set combine_y [expr {$core_y0 + ($core_y1 - $core_y0 - $context_h) / 2}]
put_macro [find_macro fakeram_256x64 {u_comb\.u_cbuf\.}] $combine_x $combine_y R0

# Finger contexts and user context
# Lane 0's context sits on the south edge, lane 1's and the user context on the north edge
# by the packet and report pins.
lassign [macro_size fakeram7_128x64] user_w user_h
set gap 19.0
set context_x [expr {$west_x1 + $gap}]
set user_x [expr {$context_x + $context_w + $gap}]
set user_y [expr {$core_y1 - $user_h}]
put_macro [find_macro fakeram_256x64 {u_ctx\.g_fctx\[0\]\.}] $context_x $core_y0 R0
put_macro [find_macro fakeram_256x64 {u_ctx\.g_fctx\[1\]\.}] $context_x [expr {$core_y1 - $context_h}] R0
put_macro [find_macro fakeram7_128x64 {u_ctx\.u_uctx\.}] $user_x $user_y R0

# Tree memories, at the east end of each lane
# Lane 0 takes the south half and lane 1 the north half. Each memory sits mid-band, but lane
# 1's is kept below the user context with both keep-outs between them, and lane 0's mirrors
# it about the core's middle.
lassign [macro_size fakeregfile_128x64] tree_w tree_h
set combiner_width 14.4
set halo 2.0
set tree_x [expr {$combine_x - $combiner_width - $tree_w}]
set band [expr {($core_y1 - $core_y0) / 2}]
set tree_y(1) [expr {min($core_y0 + $band + ($band - $tree_h) / 2, $user_y - 2 * $halo - $tree_h)}]
set tree_y(0) [expr {$core_y0 + $core_y1 - $tree_y(1) - $tree_h}]
foreach lane {0 1} {
  put_macro [find_macro fakeregfile_128x64 "g_lane\\\[$lane\\\]\\.u_lane\\.u_tree\\.u_tree_mem\\."] \
    $tree_x $tree_y($lane) R0
}

source [file join [file dirname [info script]] .. .. flow keep_outs.tcl]
