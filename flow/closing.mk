# rake_slice settings after placement

# Constraints
# The functional mode with the layout's additions, read again after the tree.
export FLOW_SDC = $(FLOW_BUILD)/constraints/rake_slice_flow.sdc

# Placement repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Clock tree
# The tree is built from LVT buffers with no inverters, so that every leaf keeps the
# root's polarity and the macros' clock pins can join any leaf. The skew bound of 20 ps
# keeps the port registers inside sign-off's 30 ps window round the mean arrival. The
# clusters of 24 sinks within 40 um keep leaf slews near 30 ps at SS.
export PRE_CTS_TCL  = $(FLOW_DIR)hooks/cts_setup.tcl
export CTS_ARGS     = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                      -root_buf BUFx16f_ASAP7_75t_L -no_inverters -max_skew 20 -apply_ndr none \
                      -sink_clustering_size 24 -sink_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)hooks/cts_repair.tcl

# Routing
export MIN_CLK_ROUTING_LAYER = M4

# Finishing
# The fakeregfile and fakeram views have no layout, so the merge keeps them as empty cells.
export GDS_ALLOW_EMPTY     = fake.*
export SKIP_REPORT_METRICS = 1
