# rake_slice scan shift mode

# Clocks
# Both clocks come from one tester source in shift, so they are in phase and timed
# against each other.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name smp_clk -period 10000 [get_ports smp_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk smp_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk smp_clk}]

# Mode
# test_mode bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the chains.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# Tester ports
# The tester drives every input and strobes every output at 20% of the shift period around
# the mean clock arrival. With test_mode set the resets pass the synchronizers and reach the
# registers directly, so in shift they are tester inputs like the others.
set tester [at_mean_arrival core_clk]
set tester_inputs [get_ports {scan_in* core_rst_n smp_rst_n smp_tdata* smp_tuser* smp_tvalid pkt_tdata* pkt_tvalid pkt_tlast rpt_tready sym_tready}]
set_input_delay {*}$tester -max 2000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
