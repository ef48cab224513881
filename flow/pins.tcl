# rake_slice pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]

# List a port group with bus bits in ascending order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Find the span of a macro along an edge
proc macro_span {master pattern axis} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      set box [$inst getBBox]
      if {$axis eq "y"} {
        return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  error "pins: no $master matches $pattern"
}

# West: sample interface, level with the ingress band between the buffer copies
set band_y0 [expr {[lindex [macro_span fakeram7_256x256 {g_copy\[0\]\.u_bank\.u_buf_ant0\.} y] 1] + 2}]
set band_y1 [expr {[lindex [macro_span fakeram7_256x256 {g_copy\[1\]\.u_bank\.u_buf_ant0\.} y] 0] - 2}]
set_io_pin_constraint -region left:$band_y0-$band_y1 -group -order \
  -pin_names [ordered_ports {smp_tdata* smp_tuser* smp_tvalid smp_tready}]

# North: packet and report interfaces, around the user context
lassign [macro_span fakeram7_128x64 {u_ctx\.u_uctx\.} x] user_x0 user_x1
set north_x0 [expr {$user_x0 - 30}]
set north_x1 [expr {$user_x1 + 10}]
set_io_pin_constraint -region top:$north_x0-$north_x1 -group -order \
  -pin_names [ordered_ports {pkt_tdata* pkt_tvalid pkt_tlast pkt_tready}]
set_io_pin_constraint -region top:$north_x0-$north_x1 -group -order \
  -pin_names [ordered_ports {rpt_tdata* rpt_tvalid rpt_tlast rpt_tready}]

# East: symbol interface, clear of the combine buffer
lassign [macro_span fakeram_256x64 {u_comb\.u_cbuf\.} y] combine_y0 combine_y1
set_io_pin_constraint -region right:* -group -order \
  -pin_names [ordered_ports {sym_tdata* sym_tvalid sym_tlast sym_tready}]

# South: clocks, resets, test and scan, in the middle of the edge
set south_x0 [expr {$die_w * 0.35}]
set south_x1 [expr {$die_w * 0.65}]
set_io_pin_constraint -region bottom:$south_x0-$south_x1 -group -order \
  -pin_names [ordered_ports {core_clk smp_clk core_rst_n smp_rst_n test_mode scan_en scan_in* scan_out*}]

# Place the pins
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude right:[expr {$combine_y0 - 2}]-[expr {$combine_y1 + 2}]
