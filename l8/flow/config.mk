# rake_slice_l8 layout settings

# Design
# The top module comes from the derivative's inner make, and names the results folder too.
DESIGN_TOP            ?= rake_slice_l8
export DESIGN_NAME     = $(DESIGN_TOP)
export DESIGN_NICKNAME = $(DESIGN_TOP)
export PLATFORM        = asap7
L8_FLOW_DIR           := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR           := $(abspath $(L8_FLOW_DIR)/../..)
FLOW_DIR              := $(PROJECT_DIR)/flow/
FLOW_BUILD            ?= $(PROJECT_DIR)/build/l8/flow

# Libraries
# Timing is closed at SS (0.63 V, 100 C). LVT comes first, so tap, tie, filler and clock
# tree cells are LVT. RVT and SLVT are loaded for sizing and Vt swaps.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_MASTERS       = fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
# The register file's view is the four-lane build's copy, made again in this build folder.
export ADDITIONAL_LEFS = $(foreach m,$(filter-out fakeregfile_128x64,$(MACRO_MASTERS)),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
                         $(FLOW_BUILD)/macros/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# Synthesis
# The derivative is signed off at 1.06 GHz only, so it closes against the 943 ps constraints.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
export SDC_FILE            = $(FLOW_DIR)constraints/rake_slice_func.sdc

# Corners
# Setup closes at SS and hold at SS and FF. The macros have one view, read at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Area of the frozen netlist: macros 31,634 um2 (8 x 2,793 + 9 x 702 + 8 x 281 + 2 x 361),
# cells 18,479 um2 and taps 379 um2. At 50% utilization the core needs 100,984 um2, which at
# 1.4:1 is 376.00 x 268.57 um. Rounded to the sites (0.054 um) and rows (0.27 um), the core is
# 6,963 sites by 995 rows, 376.002 x 268.650 um. The margin of 36 sites and 7 rows is the
# four-lane block's.
export CORE_AREA = 1.944 1.890 377.946 270.540
export DIE_AREA  = 0 0 379.890 272.430
export FOOTPRINT_TCL  = $(L8_FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
export PIN_TABLE      = $(L8_FLOW_DIR)pin_positions.tsv
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)hooks/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)hooks/post_floorplan.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Macros and taps
# Rows within 2 um of a macro are cut, which is the keep-out of every macro.
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)hooks/check_macros.tcl

# Power grid
export PDN_TCL       = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL  = $(FLOW_DIR)hooks/check_supplies.tcl

# Global placement
# The placed cells fill about 33% of the free core (22,900 of 68,600 um2), below the
# four-lane block's 37%, so its density of 0.55 stays.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)hooks/post_global_place.tcl

# Scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)hooks/scan_stitch.tcl
export SCAN_CHAINS                   = $(FLOW_BUILD)/scan/chains.tsv

# Runs
export NUM_CORES = 8

# Clock tree, routing and finishing
include $(FLOW_DIR)closing.mk

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)hooks/layer_rc.tcl
