# Tool commands for the flow
# Everything that names the synthesis, layout and equivalence tools lives here, so the rest
# of the build can move to other tools by changing this file.

# The build folder and the top, as flow/flow.mk sets them, since rules below name them before
# that file is read
FLOW_BUILD    ?= $(CURDIR)/build/flow
DESIGN_TOP    ?= rake_slice

SYNTH_EXE     ?= gatesyn
PNR_EXE       ?= /usr/local/bin/laypnr
EQUIV_EXE     ?= eqcheck
SYNTH_SCRIPT  := tools/synth.tcl
EQUIV_JOB_GEN := tools/eqcheck_job.py

# Synthesis run, with settings passed in the environment
# High effort with the goal of speed met 813.8 ps at global route with 11 um2 more than release
# 1.2's netlist, against 99 um2 at the default effort (runs 19 and 20).
SYNTH_OPTIONS ?= -effort high -goal speed
SYNTH_FIGURES ?=

# The eight-lane derivative's ports count from the registers' mean clock arrival, as the SDC's
# helper sets them once the tree is built, but gatesyn takes them from the clock's source and
# counts a tree of 40,000 registers against them. Its output paths then missed by 24 to 36 ps,
# and it aimed the whole clock that late: placed timing read -58.7 ps on the lanes' adders.
# With the tree's latency at 0 the clock is met, and goal balanced builds for 943 ps where
# goal speed would free the period (483 ps, 125,903 cells).
ifeq ($(DESIGN_TOP),rake_slice_l8)
SYNTH_OPTIONS := -effort high -goal balanced
SYNTH_FIGURES := latency 0
endif

SYNTH_RUN = SYNTH_OPTIONS="$(SYNTH_OPTIONS)" SYNTH_FIGURES="$(SYNTH_FIGURES)" $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Reference netlist for the equivalence check
SYNTH_REF_RUN = $(SYNTH_EXE) ref --top $(DESIGN_TOP)

# Layout tool in batch, pinned to NUM_CORES threads
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# Summary lines of a synthesis log
SYNTH_SUMMARY = grep -E "FLOW-040|FLOW-046|ERROR"

# Versions, part of every stamp
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1) $(shell $(PNR_EXE) -version 2>/dev/null | head -1) $(shell $(EQUIV_EXE) --version 2>/dev/null | head -1)

# Equivalence of the placed netlist and the RTL
# The placed netlist is the last one of the flow that CI runs: scan flops swapped in and
# stitched, buffers of placement added. Scan is compared with scan_en held at 0, and scan_out,
# which the RTL ties low, is taken off both designs. eqcheck refuses paths through symbolic
# links and inputs in its working folder, so it runs in the real folder of the build, with its
# inputs one folder below.
EQUIV_DIR     = $(FLOW_BUILD)/eqcheck
PLACED_DB     = $(ORFS_RESULTS)/3_3_place_gp.odb
PLACED_NET    = $(FLOW_BUILD)/place/$(DESIGN_TOP)_placed.v

$(FLOW_BUILD)/stamps/eqcheck: FORCE $(FLOW_BUILD)/place/$(DESIGN_TOP)_placed.def
	@$(STAMP) $@ $(FLOW_BUILD)/place/$(DESIGN_TOP)_placed.def $(SOURCES) tools/tools.mk $(EQUIV_JOB_GEN)

$(EQUIV_DIR)/pass: $(FLOW_BUILD)/stamps/eqcheck
	@echo "flow: equivalence of the placed netlist and the RTL"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$(PLACED_NET) $(PNR_RUN) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(SYNTH_REF_RUN) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(SOURCES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/inputs/stages
	$(PYTHON) $(EQUIV_JOB_GEN) --job $(EQUIV_DIR)/job.yaml --reference inputs/reference.v \
	  --top $(DESIGN_TOP) --netlist inputs/$(DESIGN_TOP).v --source-netlist $(PLACED_NET) --remove-output scan_out \
	  --hints inputs/stages $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --clock core_clk --clock smp_clk --constant scan_en=0 --threads $(NUM_CORES)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status
	@touch $@

equiv: $(EQUIV_DIR)/pass
