# rake_slice functional mode

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name smp_clk -period 8138 [get_ports smp_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 244.2 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk smp_clk}]

# Mode
# test_mode is static and low in mission mode.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The sample side's clock and reset count as interface ports (smp_*) and get its driver.
set interface_inputs [get_ports {smp_clk smp_rst_n smp_tdata* smp_tuser* smp_tvalid pkt_tdata* pkt_tvalid pkt_tlast rpt_tready sym_tready}]
set other_inputs [get_ports {core_clk core_rst_n test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $interface_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $other_inputs
set_load 4 [all_outputs]

# Derates
# Macros have only a typical view, so they carry twice the cells' margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# Sample interface on smp_clk
set smp_outside [at_mean_arrival smp_clk]
set_input_delay {*}$smp_outside -max 3300 [get_ports {smp_tdata* smp_tuser* smp_tvalid}]
set_input_delay {*}$smp_outside -min 0 [get_ports {smp_tdata* smp_tuser* smp_tvalid}]
set_output_delay {*}$smp_outside -max 3300 [get_ports smp_tready]
set_output_delay {*}$smp_outside -min 0 [get_ports smp_tready]

# Packet, report and symbol interfaces on core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 420 [get_ports {pkt_tdata* pkt_tvalid pkt_tlast}]
set_output_delay {*}$core_outside -max 420 [get_ports pkt_tready]
set_input_delay {*}$core_outside -max 420 [get_ports rpt_tready]
set_output_delay {*}$core_outside -max 380 [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
set_input_delay {*}$core_outside -max 515 [get_ports sym_tready]
set_output_delay {*}$core_outside -max 515 [get_ports {sym_tdata* sym_tvalid sym_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {pkt_tdata* pkt_tvalid pkt_tlast rpt_tready sym_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {pkt_tready rpt_tdata* rpt_tvalid rpt_tlast sym_tdata* sym_tvalid sym_tlast}]

# Scan ports
# The chains carry no mission data, but the ports keep a budget of half a period so that
# nothing on them is left untimed once the chains are stitched.
set_input_delay {*}$core_outside -max 470 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets
# core_rst_n and smp_rst_n are asynchronous. Each asserts its synchronizers at once and is
# released on the synchronizer's clock, so the port path is bounded to one core_clk period
# and has no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock smp_clk [get_ports smp_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
# The synchronizers make the release safe, so the reset ports need no hold check.
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]
# Reset assertion passes through the synchronizers' clear pins to their outputs without a
# clock, by design, so that arc is not timed. The clear pins keep their recovery and removal
# checks, and the release is timed from the second stage's clock.
# The filter keeps the tie cells that the layout names after these flops out of the list.
set_disable_timing -from RESETN -to QN \
  [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*" {*stage1_n* *stage2_n*}]
# Clock domain crossings
# The sample FIFO's Gray write pointer and the status bits enter core_clk through two-flop
# synchronizers, and its storage is read only after the pointer has crossed. One core_clk
# period keeps the pointer bits within one destination cycle of each other.
set_max_delay 943 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# The Gray read pointer and status bits return to smp_clk the same way, with the same bound.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
