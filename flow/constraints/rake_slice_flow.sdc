# rake_slice layout additions to the functional mode

# Scan enable
# The layout times scan_en as a live input, so that the chains' shift paths (QN to SI) get
# hold repair at both corners and the enable gets a buffer tree. Sign-off holds scan_en by
# case analysis in each mode. In shift the enable settles long before the first capture
# edge, and the 300 ps budget only keeps its tree timed.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 300 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
