name,figure,value
rake_slice,bench_block_cycles,260
rake_slice,cell_area_um2,13536.5
rake_slice,core_area_um2,52123.5
rake_slice,die_area_um2,53909.4
rake_slice,excepted_endpoints,110
rake_slice,exceptions,11
rake_slice,hold_slack_ns,0.009669
rake_slice,max_delays_ns,0.943
rake_slice,period_ns,0.943
rake_slice,power_mw,136.914
rake_slice,setup_slack_ns,0.029851
rake_slice,synth_cells,69130
rake_slice,timed_endpoints,91149
rake_slice,wire_length_um,484474
