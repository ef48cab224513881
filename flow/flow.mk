# rake_slice implementation flow
# Each step's inputs are digested into a stamp (scripts/stamp.py), and the step depends on
# the stamp, so a step runs again exactly when the content of an input changed.

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
FLOW_BUILD  ?= $(CURDIR)/build/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
PYTHON      ?= python3

FUNC_SDC  := flow/constraints/rake_slice_func.sdc
SHIFT_SDC := flow/constraints/rake_slice_scan_shift.sdc

# Libraries at SS, cells first, then macros
MACROS     := fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
CELL_LIBS  := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA INVBUF SIMPLE,$(lastword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# Sources
# The file list comes from design.json; FILE_LIST= overrides it for trial tops.
FILE_LIST ?= $(FLOW_BUILD)/synth/files.f
SOURCES    = $(shell cat $(FILE_LIST) 2>/dev/null)

# Layout runs
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/rake_slice/base
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_BUILD=$(FLOW_BUILD) \
               WORK_HOME=$(FLOW_BUILD)/orfs OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS="$$(tr '\n' ' ' < $(FLOW_BUILD)/cells/dont_use.txt)"
STAMP        = $(PYTHON) scripts/stamp.py

FORCE:
.PHONY: FORCE cells synth check_constraints floorplan place picture check_floorplan_mutations check_flow_faults equiv \
        signoff_early cts route gds signoff

# Approved cells
$(FLOW_BUILD)/stamps/cells: FORCE
	@$(STAMP) $@ scripts/cell_list.py $(CELL_LIBS)

$(FLOW_BUILD)/cells/dont_use.txt: $(FLOW_BUILD)/stamps/cells
	$(PYTHON) scripts/cell_list.py --platform $(PLATFORM_DIR) --out $(FLOW_BUILD)/cells

cells: $(FLOW_BUILD)/cells/dont_use.txt

# Synthesis
$(FLOW_BUILD)/synth/files.f: FORCE
	@mkdir -p $(dir $@)
	@test -f design.json || { echo "flow: design.json is missing; give FILE_LIST= for a trial top"; exit 1; }
	@$(PYTHON) -c 'import json,os; print("\n".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	@$(PYTHON) -c 'import json,os; print("\n".join(os.path.abspath(d) for d in json.load(open("design.json")).get("inc") or []))' > $(dir $@)include.f

$(FLOW_BUILD)/stamps/synth: FORCE $(FILE_LIST) $(FLOW_BUILD)/cells/dont_use.txt
	@$(STAMP) $@ $(FILE_LIST) $(SOURCES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(FLOW_BUILD)/cells/dont_use.txt \
	  --text "$(TOOL_VERSIONS)" --text "$(CELL_LIBS) $(MACRO_LIBS)"

$(FLOW_BUILD)/synth/rake_slice.v: $(FLOW_BUILD)/stamps/synth
	@echo "flow: synthesis of $(words $(SOURCES)) files"
	rm -rf $(FLOW_BUILD)/synth/stages
	mkdir -p $(FLOW_BUILD)/synth
	SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_FILE_LIST=$(abspath $(FILE_LIST)) SYNTH_INCLUDE_LIST=$(FLOW_BUILD)/synth/include.f \
	SYNTH_DONT_USE=$(FLOW_BUILD)/cells/dont_use.txt SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH_RUN) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FLOW_BUILD)/synth/synth.log || true

synth: $(FLOW_BUILD)/synth/rake_slice.v

# Constraint checks of both modes on the netlist
$(FLOW_BUILD)/stamps/constraints: FORCE $(FLOW_BUILD)/synth/rake_slice.v
	@$(STAMP) $@ $(FLOW_BUILD)/synth/rake_slice.v $(FUNC_SDC) $(SHIFT_SDC) flow/checks/constraints.tcl

$(FLOW_BUILD)/checks/constraints.ok: $(FLOW_BUILD)/stamps/constraints
	@mkdir -p $(dir $@)
	@rm -f $@
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  CHECK_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" CHECK_NETLIST=$(FLOW_BUILD)/synth/rake_slice.v CHECK_SDC=$$sdc \
	  $(PNR_RUN) flow/checks/constraints.tcl > $(FLOW_BUILD)/checks/$$(basename $$sdc .sdc).log 2>&1 \
	  || { grep -E "^check:|Warning|Error|ERROR" $(FLOW_BUILD)/checks/$$(basename $$sdc .sdc).log | tail -30; exit 1; }; \
	  grep "^check:" $(FLOW_BUILD)/checks/$$(basename $$sdc .sdc).log; \
	done
	@touch $@

check_constraints: $(FLOW_BUILD)/checks/constraints.ok

# Floorplan: floorplan, pins, macros, taps and power grid
$(FLOW_BUILD)/stamps/floorplan: FORCE $(FLOW_BUILD)/checks/constraints.ok
	@$(STAMP) $@ $(FLOW_BUILD)/synth/rake_slice.v $(FUNC_SDC) $(FLOW_BUILD)/cells/dont_use.txt \
	  flow/flow.mk flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
	  flow/hooks/dont_use.tcl flow/hooks/check_constraints.tcl flow/hooks/check_macros.tcl flow/hooks/check_supplies.tcl \
	  --text "$(TOOL_VERSIONS) $(NUM_CORES)"

$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	@echo "flow: floorplan"
	rm -rf $(FLOW_BUILD)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD)/synth/rake_slice.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# Global placement, the layout that CI checks
PLACED_DEF := $(FLOW_BUILD)/place/rake_slice_placed.def

$(FLOW_BUILD)/stamps/place: FORCE $(ORFS_RESULTS)/2_floorplan.odb
	@$(STAMP) $@ $(FLOW_BUILD)/stamps/floorplan flow/hooks/check_placed.tcl flow/write_def.tcl flow/report_timing.tcl

$(PLACED_DEF): $(FLOW_BUILD)/stamps/place
	@echo "flow: global placement"
	$(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(dir $@)
	LAYOUT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$@ $(PNR_RUN) flow/write_def.tcl
	TIMING_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" LAYOUT_DB=$(ORFS_RESULTS)/3_3_place_gp.odb \
	  LAYOUT_SDC=$(ORFS_RESULTS)/2_floorplan.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) flow/report_timing.tcl > $(FLOW_BUILD)/place/timing.rpt 2>&1
	@grep -E "^(wns|tns|worst slack)" $(FLOW_BUILD)/place/timing.rpt

place: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk
	@echo "flow: placed layout in $(PLACED_DEF)"

# Show that the flow's checks catch their faults
FAULT_SDCS := tests/cases/sdc_unmatched_port.sdc tests/cases/sdc_unconstrained_output.sdc

check_flow_faults: $(FLOW_BUILD)/checks/constraints.ok $(ORFS_RESULTS)/2_floorplan.odb
	@for sdc in $(FAULT_SDCS); do \
	  if CHECK_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" CHECK_NETLIST=$(FLOW_BUILD)/synth/rake_slice.v CHECK_SDC=$$sdc \
	      $(PNR_RUN) flow/checks/constraints.tcl > $(FLOW_BUILD)/checks/fault_$$(basename $$sdc .sdc).log 2>&1; then \
	    echo "flow: $$sdc was not caught"; exit 1; \
	  else \
	    echo "flow: $$sdc caught: $$(grep -m1 -E 'matches nothing|Warning: There are' $(FLOW_BUILD)/checks/fault_$$(basename $$sdc .sdc).log)"; \
	  fi; \
	done
	LAYOUT_DB=$(ORFS_RESULTS)/2_floorplan.odb $(PNR_RUN) flow/checks/hook_faults.tcl > $(FLOW_BUILD)/checks/hook_faults.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/checks/hook_faults.log; exit 1; }
	@grep "^faults:" $(FLOW_BUILD)/checks/hook_faults.log

# Show that every floorplan rule can fail
FLOORPLAN_MUTATIONS := orientation pin-side bus-order keep-out track layer utilization

check_floorplan_mutations: $(PLACED_DEF)
	@for mutation in $(FLOORPLAN_MUTATIONS); do \
	  if $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --mutate $$mutation \
	      > $(FLOW_BUILD)/place/mutation_$$mutation.log 2>&1; then \
	    echo "flow: mutation $$mutation was not caught"; exit 1; \
	  else \
	    echo "flow: mutation $$mutation caught: $$(grep -m1 FAIL $(FLOW_BUILD)/place/mutation_$$mutation.log)"; \
	  fi; \
	done

# Picture of the placed layout
runs/rake_slice_placed.png: $(PLACED_DEF) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init flow/save_image.tcl > $(FLOW_BUILD)/place/image.log 2>&1

picture: runs/rake_slice_placed.png

# Constraints and taps of the placed layout, as sign-off judges them
SIGNOFF_CONFIG ?= signoff/rake_slice.toml

signoff_early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Stages not built yet
cts route gds signoff:
	@echo "flow: the $@ stage is not implemented yet"; exit 1
