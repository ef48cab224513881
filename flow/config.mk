# rake_slice layout settings

# Design
# The top module comes from the flow's make, and names the results folder too.
DESIGN_TOP            ?= rake_slice
export DESIGN_NAME     = $(DESIGN_TOP)
export DESIGN_NICKNAME = $(DESIGN_TOP)
export PLATFORM        = asap7
FLOW_DIR              := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR           := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD            ?= $(PROJECT_DIR)/build/flow

# Libraries
# Timing is closed at SS (0.63 V, 100 C). LVT comes first, so tap, tie, filler and clock
# tree cells are LVT. RVT and SLVT are loaded for sizing and Vt swaps.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_MASTERS       = fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
# The register file's view is a build copy whose M4 obstruction covers the pin strip
# (flow/flow.mk tells why).
export ADDITIONAL_LEFS = $(foreach m,$(filter-out fakeregfile_128x64,$(MACRO_MASTERS)),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) \
                         $(FLOW_BUILD)/macros/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# Synthesis
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
export SDC_FILE            = $(FLOW_DIR)constraints/rake_slice_1228_func.sdc

# Corners
# Setup closes at SS and hold at SS and FF. The macros have one view, read at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Area from the first synthesis: macros 16,170 um2 (4 x 2,793 + 5 x 702 + 4 x 281 + 361)
# and cells about 9,700 um2. At 50% utilization the core needs 51,700 um2, which at
# 1.4:1 is 269 x 192 um. Rounded to the sites (0.054 um) and rows (0.27 um), the core is
# 5,000 sites by 715 rows, 270.000 x 193.050 um. The margin of 36 sites and 7 rows holds
# the pins and keeps the core on the site grid.
export CORE_AREA = 1.944 1.890 271.944 194.940
export DIE_AREA  = 0 0 273.888 196.830
export FOOTPRINT_TCL  = $(FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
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
# The cells fill about 37% of the free core (11,000 of 29,800 um2), so a density of 0.55
# leaves room to spread around the macros' pin faces.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)hooks/post_global_place.tcl

# Spare cells
# The clusters are placed after global placement, fixed and kept from repair, so that the
# detailed placer legalizes the rest around them (flow/spare_cells.tsv holds the contents).

# Scan chains
# The flops are swapped after the floorplan and stitched after a first placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)hooks/scan_stitch.tcl
export SCAN_CHAINS                   = $(FLOW_BUILD)/scan/chains.tsv

# Runs
export NUM_CORES = 8

# Clock tree, routing and finishing
include $(FLOW_DIR)closing.mk

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)hooks/layer_rc.tcl
