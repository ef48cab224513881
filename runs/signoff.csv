name,figure,value
rake_slice,bench_block_cycles,260
rake_slice,cell_area_um2,13247.4
rake_slice,cell_power_mw,39.2247
rake_slice,core_area_um2,52123.5
rake_slice,die_area_um2,53909.4
rake_slice,excepted_endpoints,110
rake_slice,exceptions,11
rake_slice,hold_slack_ns,0.010269
rake_slice,max_delays_ns,0.943
rake_slice,period_ns,0.943
rake_slice,power_mw,125.059
rake_slice,setup_slack_ns,0.094913
rake_slice,synth_cells,58743
rake_slice,timed_endpoints,92145
rake_slice,wire_length_um,486276
rake_slice_1228,bench_block_cycles,260
rake_slice_1228,cell_area_um2,13247.4
rake_slice_1228,core_area_um2,52123.5
rake_slice_1228,die_area_um2,53909.4
rake_slice_1228,excepted_endpoints,110
rake_slice_1228,exceptions,11
rake_slice_1228,hold_slack_ns,0.010269
rake_slice_1228,max_delays_ns,0.8138
rake_slice_1228,period_ns,0.8138
rake_slice_1228,power_mw,138.083
rake_slice_1228,setup_slack_ns,0.016542
rake_slice_1228,synth_cells,58743
rake_slice_1228,timed_endpoints,92145
rake_slice_1228,wire_length_um,486276
rake_slice_eco1,bench_block_cycles,260
rake_slice_eco1,cell_area_um2,13590.7
rake_slice_eco1,core_area_um2,52123.5
rake_slice_eco1,die_area_um2,53909.4
rake_slice_eco1,excepted_endpoints,112
rake_slice_eco1,exceptions,11
rake_slice_eco1,hold_slack_ns,0.009669
rake_slice_eco1,max_delays_ns,0.943
rake_slice_eco1,period_ns,0.943
rake_slice_eco1,power_mw,137.018
rake_slice_eco1,setup_slack_ns,0.029851
rake_slice_eco1,synth_cells,69156
rake_slice_eco1,timed_endpoints,91354
rake_slice_eco1,wire_length_um,491050
rake_slice_eco2,bench_block_cycles,260
rake_slice_eco2,cell_area_um2,13185.9
rake_slice_eco2,cell_power_mw,39.0486
rake_slice_eco2,core_area_um2,52123.5
rake_slice_eco2,die_area_um2,53909.4
rake_slice_eco2,excepted_endpoints,110
rake_slice_eco2,exceptions,11
rake_slice_eco2,hold_slack_ns,0.009798
rake_slice_eco2,max_delays_ns,0.943
rake_slice_eco2,period_ns,0.943
rake_slice_eco2,power_mw,124.893
rake_slice_eco2,setup_slack_ns,0.080745
rake_slice_eco2,synth_cells,58812
rake_slice_eco2,timed_endpoints,92017
rake_slice_eco2,wire_length_um,491060
rake_slice_eco2_1228,bench_block_cycles,260
rake_slice_eco2_1228,cell_area_um2,13185.9
rake_slice_eco2_1228,core_area_um2,52123.5
rake_slice_eco2_1228,die_area_um2,53909.4
rake_slice_eco2_1228,excepted_endpoints,110
rake_slice_eco2_1228,exceptions,11
rake_slice_eco2_1228,hold_slack_ns,0.009798
rake_slice_eco2_1228,max_delays_ns,0.8138
rake_slice_eco2_1228,period_ns,0.8138
rake_slice_eco2_1228,power_mw,137.881
rake_slice_eco2_1228,setup_slack_ns,0.014545
rake_slice_eco2_1228,synth_cells,58812
rake_slice_eco2_1228,timed_endpoints,92017
rake_slice_eco2_1228,wire_length_um,491060
rake_slice_l2,bench_block_cycles,260
rake_slice_l2,cell_area_um2,8119.63
rake_slice_l2,core_area_um2,29965.7
rake_slice_l2,die_area_um2,31323.4
rake_slice_l2,excepted_endpoints,110
rake_slice_l2,exceptions,11
rake_slice_l2,hold_slack_ns,0.006822
rake_slice_l2,max_delays_ns,0.943
rake_slice_l2,period_ns,0.943
rake_slice_l2,power_mw,68.589
rake_slice_l2,setup_slack_ns,0.049741
rake_slice_l2,synth_cells,36878
rake_slice_l2,timed_endpoints,55511
rake_slice_l2,wire_length_um,258024
rake_slice_l8,bench_block_cycles,260
rake_slice_l8,cell_area_um2,24351.7
rake_slice_l8,core_area_um2,101013
rake_slice_l8,die_area_um2,103493
rake_slice_l8,excepted_endpoints,110
rake_slice_l8,exceptions,11
rake_slice_l8,hold_slack_ns,0.010183
rake_slice_l8,max_delays_ns,0.943
rake_slice_l8,period_ns,0.943
rake_slice_l8,power_mw,243.897
rake_slice_l8,setup_slack_ns,0.014354
rake_slice_l8,synth_cells,108242
rake_slice_l8,timed_endpoints,171513
rake_slice_l8,wire_length_um,1.01631e+06
