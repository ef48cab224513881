# rake_slice implementation flow
# Each step's inputs are digested into a stamp (scripts/stamp.py), and the step depends on
# the stamp, so a step runs again exactly when the content of an input changed.

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
FLOW_BUILD  ?= $(CURDIR)/build/flow
DESIGN_TOP  ?= rake_slice
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
PYTHON      ?= python3

FUNC_SDC  := flow/constraints/rake_slice_func.sdc
FAST_SDC  := flow/constraints/rake_slice_1228_func.sdc
SHIFT_SDC := flow/constraints/rake_slice_scan_shift.sdc

# One layout serves both speed grades, so synthesis and layout close against the 1.2288 GHz
# grade's constraints, whose period and port budgets bound the 1.06 GHz grade's.
CLOSE_SDC ?= $(FAST_SDC)
FLOW_SDC  := $(FLOW_BUILD)/constraints/rake_slice_flow.sdc

# Libraries at SS, cells first, then macros
MACROS     := fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
CELL_LIBS  := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA INVBUF SIMPLE,$(lastword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# Sources
# The file list comes from design.json; FILE_LIST= overrides it for trial tops.
FILE_LIST ?= $(FLOW_BUILD)/synth/files.f
SOURCES    = $(shell cat $(FILE_LIST) 2>/dev/null)

# Layout runs
# The derivative's make file sets the settings, floorplan files, checks and pictures of its
# own layout.
LAYOUT_CONFIG    ?= flow/config.mk
FLOORPLAN_FILES  ?= flow/floorplan.tcl flow/pin_positions.tsv
FLOORPLAN_CHECKS ?=
PLACED_PICTURE   ?= runs/rake_slice_placed.png
ROUTED_PICTURE   ?= runs/rake_slice_routed.png
POWER_TABLE      ?= signoff/rake_slice.power.toml
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/base
ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) FLOW_BUILD=$(FLOW_BUILD) \
               WORK_HOME=$(FLOW_BUILD)/orfs OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS="$$(tr '\n' ' ' < $(FLOW_BUILD)/cells/dont_use.txt)"
STAMP        = $(PYTHON) scripts/stamp.py

FORCE:
.PHONY: FORCE cells synth check_constraints floorplan place picture check_floorplan_mutations check_flow_faults equiv \
        signoff_early cts grt route gds final eco signoff signoff_quick check_layout own_scripts power_sources \
        check_layout_mutations check_spares check_spares_mutations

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
	@$(STAMP) $@ $(FILE_LIST) $(SOURCES) $(SYNTH_SCRIPT) $(CLOSE_SDC) $(FLOW_BUILD)/cells/dont_use.txt \
	  --text "$(TOOL_VERSIONS) $(SYNTH_OPTIONS)$(if $(SYNTH_FIGURES), $(SYNTH_FIGURES))" --text "$(CELL_LIBS) $(MACRO_LIBS)"

$(FLOW_BUILD)/synth/$(DESIGN_TOP).v: $(FLOW_BUILD)/stamps/synth
	@echo "flow: synthesis of $(words $(SOURCES)) files"
	rm -rf $(FLOW_BUILD)/synth/stages
	mkdir -p $(FLOW_BUILD)/synth
	SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_FILE_LIST=$(abspath $(FILE_LIST)) SYNTH_INCLUDE_LIST=$(FLOW_BUILD)/synth/include.f \
	SYNTH_DONT_USE=$(FLOW_BUILD)/cells/dont_use.txt SYNTH_SDC=$(CLOSE_SDC) SYNTH_THREADS=$(NUM_CORES) SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	$(SYNTH_RUN) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FLOW_BUILD)/synth/synth.log || true

synth: $(FLOW_BUILD)/synth/$(DESIGN_TOP).v

# Constraint checks of both modes on the netlist
$(FLOW_BUILD)/stamps/constraints: FORCE $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
	@$(STAMP) $@ $(FLOW_BUILD)/synth/$(DESIGN_TOP).v $(FUNC_SDC) $(FAST_SDC) $(SHIFT_SDC) flow/checks/constraints.tcl

$(FLOW_BUILD)/checks/constraints.ok: $(FLOW_BUILD)/stamps/constraints
	@mkdir -p $(dir $@)
	@rm -f $@
	for sdc in $(FUNC_SDC) $(FAST_SDC) $(SHIFT_SDC); do \
	  CHECK_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" CHECK_NETLIST=$(FLOW_BUILD)/synth/$(DESIGN_TOP).v CHECK_TOP=$(DESIGN_TOP) CHECK_SDC=$$sdc \
	  $(PNR_RUN) flow/checks/constraints.tcl > $(FLOW_BUILD)/checks/$$(basename $$sdc .sdc).log 2>&1 \
	  || { grep -E "^check:|Warning|Error|ERROR" $(FLOW_BUILD)/checks/$$(basename $$sdc .sdc).log | tail -30; exit 1; }; \
	  grep "^check:" $(FLOW_BUILD)/checks/$$(basename $$sdc .sdc).log; \
	done
	@touch $@

check_constraints: $(FLOW_BUILD)/checks/constraints.ok

# Layout constraints: the functional mode with the layout's additions
$(FLOW_SDC): FORCE
	@mkdir -p $(dir $@)
	@cat $(CLOSE_SDC) flow/constraints/rake_slice_flow.sdc > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Register file view for the layout
# The platform's fakeregfile leaves the first 0.1 um of M4 open beside its pins, unlike the
# other memories, and the router then reaches the pins through that strip and through one
# M5 track along the edge, which left 1,400 violations. The copy obstructs all of M4 as
# the other memories' views do. Pins and size are unchanged.
REGFILE_LEF := $(FLOW_BUILD)/macros/fakeregfile_128x64.lef

$(REGFILE_LEF): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef flow/flow.mk
	@mkdir -p $(dir $@)
	sed '/^  OBS/,/^  END/ s/^    RECT 0.1 0 8.260 33.600 ;/    RECT 0 0 8.360 33.600 ;/' $< > $@
	@grep -q "RECT 0 0 8.360 33.600 ;" $@ && ! grep -q "RECT 0.1 0 8.260" $@ || { echo "flow: the regfile view was not changed"; exit 1; }

# Floorplan: floorplan, pins, macros, taps, power grid and scan flops
$(FLOW_BUILD)/stamps/floorplan: FORCE $(FLOW_BUILD)/checks/constraints.ok $(FLOW_SDC) $(REGFILE_LEF)
	@$(STAMP) $@ $(FLOW_BUILD)/synth/$(DESIGN_TOP).v $(FLOW_SDC) $(FLOW_BUILD)/cells/dont_use.txt $(REGFILE_LEF) \
	  flow/flow.mk $(LAYOUT_CONFIG) $(FLOORPLAN_FILES) flow/macro_rules.tcl flow/keep_outs.tcl flow/pins.tcl flow/pdn.tcl \
	  flow/hooks/dont_use.tcl flow/hooks/check_constraints.tcl flow/hooks/check_macros.tcl flow/hooks/check_supplies.tcl \
	  flow/hooks/post_floorplan.tcl flow/hooks/scan_swap.tcl \
	  --text "$(TOOL_VERSIONS) $(NUM_CORES)"

$(ORFS_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	@echo "flow: floorplan"
	rm -rf $(FLOW_BUILD)/orfs
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD)/synth/$(DESIGN_TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# Global placement, the layout that CI checks
PLACED_DEF := $(FLOW_BUILD)/place/$(DESIGN_TOP)_placed.def

$(FLOW_BUILD)/stamps/place: FORCE $(ORFS_RESULTS)/2_floorplan.odb
	@$(STAMP) $@ $(FLOW_BUILD)/stamps/floorplan flow/hooks/scan_stitch.tcl flow/hooks/check_placed.tcl \
	  flow/hooks/post_global_place.tcl flow/hooks/spare_cells.tcl flow/spare_cells.tsv \
	  flow/write_def.tcl flow/report_timing.tcl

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
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config $(LAYOUT_CONFIG) $(FLOORPLAN_CHECKS)
	@echo "flow: placed layout in $(PLACED_DEF)"

# Show that the flow's checks catch their faults
FAULT_SDCS := tests/cases/sdc_unmatched_port.sdc tests/cases/sdc_unconstrained_output.sdc

check_flow_faults: $(FLOW_BUILD)/checks/constraints.ok $(ORFS_RESULTS)/2_floorplan.odb
	@for sdc in $(FAULT_SDCS); do \
	  if CHECK_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" CHECK_NETLIST=$(FLOW_BUILD)/synth/$(DESIGN_TOP).v CHECK_TOP=$(DESIGN_TOP) CHECK_SDC=$$sdc \
	      $(PNR_RUN) flow/checks/constraints.tcl > $(FLOW_BUILD)/checks/fault_$$(basename $$sdc .sdc).log 2>&1; then \
	    echo "flow: $$sdc was not caught"; exit 1; \
	  else \
	    echo "flow: $$sdc caught: $$(grep -m1 -E 'matches nothing|Warning: There are' $(FLOW_BUILD)/checks/fault_$$(basename $$sdc .sdc).log)"; \
	  fi; \
	done
	LAYOUT_DB=$(ORFS_RESULTS)/2_floorplan.odb FAULT_DIR=$(FLOW_BUILD)/checks/pin_faults \
	  $(PNR_RUN) flow/checks/hook_faults.tcl > $(FLOW_BUILD)/checks/hook_faults.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/checks/hook_faults.log; exit 1; }
	@grep "^faults:" $(FLOW_BUILD)/checks/hook_faults.log

# Show that every floorplan rule can fail
FLOORPLAN_MUTATIONS ?= orientation pin-side bus-order pin-moved pin-renamed keep-out track layer utilization utilization-low aspect

check_floorplan_mutations: $(PLACED_DEF)
	@for mutation in $(FLOORPLAN_MUTATIONS); do \
	  if $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config $(LAYOUT_CONFIG) $(FLOORPLAN_CHECKS) --mutate $$mutation \
	      > $(FLOW_BUILD)/place/mutation_$$mutation.log 2>&1; then \
	    echo "flow: mutation $$mutation was not caught"; exit 1; \
	  else \
	    echo "flow: mutation $$mutation caught: $$(grep -m1 FAIL $(FLOW_BUILD)/place/mutation_$$mutation.log)"; \
	  fi; \
	done

# Spare cells of the placed layout, and each of their rules failing
# SPARES_USED names the spares that an ECO has wired up, which the tie rule then skips.
SPARES_USED ?=
SPARE_CHECK  = $(PYTHON) scripts/check_spares.py --cells flow/spare_cells.tsv --config $(LAYOUT_CONFIG) \
               $(if $(SPARES_USED),--used $(SPARES_USED))
SPARE_MUTATIONS := missing-cluster floating-input connected-output moved-cluster extra-cell unfixed wrong-tie

check_spares: $(PLACED_DEF)
	$(SPARE_CHECK) --def $(PLACED_DEF)

# A mutation counts as caught only with a fault of its own, since the layout may fail already.
check_spares_mutations: $(PLACED_DEF)
	@for mutation in $(SPARE_MUTATIONS); do \
	  log=$(FLOW_BUILD)/place/spare_mutation_$$mutation.log; \
	  if $(SPARE_CHECK) --def $(PLACED_DEF) --mutate $$mutation > $$log 2>&1 \
	      || ! grep -q "mutation $$mutation caught" $$log; then \
	    echo "flow: mutation $$mutation was not caught (see $$log)"; exit 1; \
	  else \
	    echo "flow: $$(grep -m1 "mutation $$mutation caught" $$log | sed 's/^check_spares: //')"; \
	  fi; \
	done

# Picture of the placed layout
$(PLACED_PICTURE): $(PLACED_DEF) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init flow/save_image.tcl > $(FLOW_BUILD)/place/image.log 2>&1

picture: $(PLACED_PICTURE)

# Constraints and taps of the placed layout, as sign-off judges them
SIGNOFF_CONFIG ?= signoff/rake_slice.toml
SIGNOFF_FAST_CONFIG ?= signoff/rake_slice_1228.toml

signoff_early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)
	signoff run $(SIGNOFF_FAST_CONFIG) --early $(PLACED_DEF)

# Libraries of both corners, for reports outside the flow
FAST_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA INVBUF SIMPLE,$(lastword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib.gz)))) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
CORNER_LIBS_slow = $(CELL_LIBS) $(MACRO_LIBS)
CORNER_LIBS_fast = $(FAST_CELL_LIBS) $(MACRO_LIBS)

# Report a layout's clock tree at both corners
# $(1) database, $(2) 1 if routed, $(3) report folder
define clock_report
	@mkdir -p $(3)
	$(foreach corner,slow fast,CLOCK_CORNER=$(corner) CLOCK_LIBS="$(CORNER_LIBS_$(corner))" LAYOUT_DB=$(1) \
	  LAYOUT_ROUTED=$(2) LAYOUT_SDC=$(CLOSE_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) scripts/clock_report.tcl > $(3)/clock_$(corner).rpt 2>&1 \
	  || { tail -20 $(3)/clock_$(corner).rpt; exit 1; }; \
	grep "^clock_report:" $(3)/clock_$(corner).rpt | grep -v "clock_report:     ";)
endef

# Report a layout's timing at both corners
# $(1) database, $(2) 1 if routed, $(3) report folder
define timing_report
	@mkdir -p $(3)
	$(foreach corner,slow fast,TIMING_CORNER=$(corner) TIMING_LIBS="$(CORNER_LIBS_$(corner))" LAYOUT_DB=$(1) \
	  LAYOUT_ROUTED=$(2) LAYOUT_SDC=$(CLOSE_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) flow/report_corner.tcl > $(3)/timing_$(corner).rpt 2>&1 \
	  || { tail -20 $(3)/timing_$(corner).rpt; exit 1; }; \
	grep -E "^(timing:|worst slack|tns)" $(3)/timing_$(corner).rpt | tr '\n' ' '; echo;)
endef

# Clock tree: repair of the placement, detailed placement, tree and timing repair
CTS_DB := $(ORFS_RESULTS)/4_cts.odb

$(FLOW_BUILD)/stamps/cts: FORCE $(PLACED_DEF)
	@$(STAMP) $@ $(FLOW_BUILD)/stamps/place flow/closing.mk flow/hooks/cts_setup.tcl flow/hooks/cts_repair.tcl \
	  scripts/clock_report.tcl flow/report_corner.tcl

$(CTS_DB): $(FLOW_BUILD)/stamps/cts
	@echo "flow: placement repair and clock tree"
	$(ORFS_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

$(FLOW_BUILD)/cts/reports.done: $(CTS_DB) scripts/clock_report.tcl flow/report_corner.tcl
	$(call clock_report,$(CTS_DB),0,$(FLOW_BUILD)/cts)
	$(call timing_report,$(CTS_DB),0,$(FLOW_BUILD)/cts)
	@touch $@

cts: $(FLOW_BUILD)/cts/reports.done

# Global routing, with repair on its wires
GRT_DB := $(ORFS_RESULTS)/5_1_grt.odb

$(FLOW_BUILD)/stamps/grt: FORCE $(CTS_DB)
	@$(STAMP) $@ $(FLOW_BUILD)/stamps/cts

$(GRT_DB): $(FLOW_BUILD)/stamps/grt
	@echo "flow: global routing"
	$(ORFS_MAKE) do-5_1_grt
	@grep -E "GRT-0096|GRT-0018|Total|overflow" $(FLOW_BUILD)/orfs/logs/asap7/$(DESIGN_TOP)/base/5_1_grt.log | tail -15

grt: $(GRT_DB)

# Detailed routing and filler cells
ROUTE_DB := $(ORFS_RESULTS)/5_route.odb
ROUTE_UNREPAIRED := $(ORFS_RESULTS)/5_route_unrepaired.odb

$(FLOW_BUILD)/stamps/route: FORCE $(GRT_DB)
	@$(STAMP) $@ $(FLOW_BUILD)/stamps/grt

$(ROUTE_DB): $(FLOW_BUILD)/stamps/route
	@echo "flow: detailed routing"
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ROUTE_DB) $(ROUTE_UNREPAIRED)
	@grep -E "DRT-0199|Number of violations|Total wire length" $(FLOW_BUILD)/orfs/logs/asap7/$(DESIGN_TOP)/base/5_2_route.log | tail -4

route: $(ROUTE_DB)

# Final database, DEF and GDS
# With VIA_PREFIX set, the block's own vias (those that its DEF defines, from the grid and
# the router) carry that prefix in the DEF that the GDS is streamed from and in the final DEF,
# so that a library holding this block beside another never meets one via name with two
# geometries. The four-lane block sets none.
VIA_PREFIX      ?=
PREFIX_VIAS      = $(PYTHON) scripts/prefix_vias.py --prefix $(VIA_PREFIX)
PREFIX_VIAS_GDS  = $(PREFIX_VIAS) $(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.def && $(ORFS_MAKE) do-gds
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_TOP).gds

$(FLOW_BUILD)/stamps/gds: FORCE $(ROUTE_DB)
	@$(STAMP) $@ $(FLOW_BUILD)/stamps/route

$(FINAL_GDS): $(FLOW_BUILD)/stamps/gds
	@echo "flow: final database and GDS"
	$(ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report$(if $(VIA_PREFIX),, do-gds)
	$(if $(VIA_PREFIX),$(PREFIX_VIAS_GDS))
	@mkdir -p $(FINAL_DIR)
	LAYOUT_DB=$(ORFS_RESULTS)/6_final.odb LAYOUT_DEF=$(FINAL_DEF) $(PNR_RUN) flow/write_def.tcl
	$(if $(VIA_PREFIX),$(PREFIX_VIAS) $(FINAL_DEF) $(FINAL_DEF))
	cp $(ORFS_RESULTS)/6_final.gds $@

gds: $(FINAL_GDS)

# Picture of the routed layout
$(ROUTED_PICTURE): $(FINAL_GDS) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init flow/save_image.tcl > $(FINAL_DIR)/image.log 2>&1

# Everything to the GDS, with reports and own checks
$(FINAL_DIR)/reports.done: $(FINAL_GDS) scripts/clock_report.tcl flow/report_corner.tcl
	$(call clock_report,$(ORFS_RESULTS)/6_final.odb,1,$(FINAL_DIR))
	$(call timing_report,$(ORFS_RESULTS)/6_final.odb,1,$(FINAL_DIR))
	@touch $@

final: $(FINAL_GDS) $(ROUTED_PICTURE) $(FINAL_DIR)/reports.done
	$(MAKE) --no-print-directory check_layout

# Own checks of the routed layout
check_layout: $(FINAL_GDS)
	$(PYTHON) scripts/check_cells.py --def $(FINAL_DEF) --cells $(FLOW_BUILD)/cells
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --config $(LAYOUT_CONFIG) $(FLOORPLAN_CHECKS) \
	  --chains $(FLOW_BUILD)/scan/chains.tsv --util-max 0.80
	$(SPARE_CHECK) --def $(FINAL_DEF) --registers-from $(PLACED_DEF)

# Show that every rule of the layout checks can fail
CELL_MUTATIONS := barred slvt hold

check_layout_mutations: $(FINAL_GDS)
	@for mutation in $(CELL_MUTATIONS); do \
	  if $(PYTHON) scripts/check_cells.py --def $(FINAL_DEF) --cells $(FLOW_BUILD)/cells --mutate $$mutation \
	      > $(FINAL_DIR)/mutation_$$mutation.log 2>&1; then \
	    echo "flow: mutation $$mutation was not caught"; exit 1; \
	  else \
	    echo "flow: mutation $$mutation caught: $$(grep -m1 FAIL $(FINAL_DIR)/mutation_$$mutation.log)"; \
	  fi; \
	done
	@for mutation in chain lockup-clock lockup-master lockup-spare clock-label; do \
	  if $(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --config $(LAYOUT_CONFIG) $(FLOORPLAN_CHECKS) --util-max 0.80 \
	      --chains $(FLOW_BUILD)/scan/chains.tsv --mutate $$mutation > $(FINAL_DIR)/mutation_$$mutation.log 2>&1; then \
	    echo "flow: mutation $$mutation was not caught"; exit 1; \
	  else \
	    echo "flow: mutation $$mutation caught: $$(grep -m1 FAIL $(FINAL_DIR)/mutation_$$mutation.log)"; \
	  fi; \
	done

# Last repairs on the routed database
# One round in the functional mode (setup, and hold that misses), then one in the shift
# mode (hold alone), where both clocks come from the tester in phase and the crossings
# between them are timed, then a functional round that recovers setup by sizing alone. The
# finishing steps then run on the result.
# The rounds aim 10 ps above zero for setup, since sign-off's extraction and its fast grade
# read a few ps from the router's own.
ECO_DIR := $(FLOW_BUILD)/eco
ECO_RUN  = ECO_LIBS_SLOW="$(CORNER_LIBS_slow)" ECO_LIBS_FAST="$(CORNER_LIBS_fast)" \
           ECO_DONT_USE=$(FLOW_BUILD)/cells/dont_use.txt ECO_REPORTS=$(ECO_DIR) SETUP_SLACK_MARGIN=10 \
           FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) flow/eco.tcl

# A block can take a slew round between the shift and recovery rounds (ECO_SLEW_ROUND=1). It
# repairs the slew of the nets that the timing rounds hold constant, 10% inside the limit as a
# margin against sign-off's own extraction.
ECO_SLEW_COMMANDS = ECO_DB=$(ECO_DIR)/5_route_shift.odb ECO_SDC=$(ORFS_RESULTS)/5_route.sdc ECO_ROUND=slew \
  HOLD_SLACK_MARGIN=0 SLEW_MARGIN=10 ECO_OUT=$(ECO_DIR)/5_route_slew.odb $(ECO_RUN) > $(ECO_DIR)/eco_slew.log 2>&1 \
  || { tail -20 $(ECO_DIR)/eco_slew.log; exit 1; }; \
  grep -E "^(eco:|worst slack)|RSZ-0032|DRT-0199" $(ECO_DIR)/eco_slew.log | tail -8

# The round starts from the routed database as the router left it, so that it can run again.
eco: $(ROUTE_DB)
	@echo "flow: repairs on the routed layout"
	@mkdir -p $(ECO_DIR)
	cp $(ROUTE_UNREPAIRED) $(ECO_DIR)/5_route_start.odb
	ECO_DB=$(ECO_DIR)/5_route_start.odb ECO_SDC=$(ORFS_RESULTS)/5_route.sdc ECO_ROUND=func HOLD_SLACK_MARGIN=0 \
	  ECO_OUT=$(ECO_DIR)/5_route_func.odb $(ECO_RUN) > $(ECO_DIR)/eco_func.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_func.log; exit 1; }
	@grep -E "^(eco:|worst slack)|RSZ-0032|DRT-0199" $(ECO_DIR)/eco_func.log | tail -8
	ECO_DB=$(ECO_DIR)/5_route_func.odb ECO_SDC=$(SHIFT_SDC) ECO_ROUND=shift HOLD_SLACK_MARGIN=5 \
	  ECO_OUT=$(ECO_DIR)/5_route_shift.odb $(ECO_RUN) > $(ECO_DIR)/eco_shift.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_shift.log; exit 1; }
	@grep -E "^(eco:|worst slack)|RSZ-0032|DRT-0199" $(ECO_DIR)/eco_shift.log | tail -8
	$(if $(ECO_SLEW_ROUND),$(ECO_SLEW_COMMANDS))
	ECO_DB=$(ECO_DIR)/$(if $(ECO_SLEW_ROUND),5_route_slew.odb,5_route_shift.odb) ECO_SDC=$(ORFS_RESULTS)/5_route.sdc ECO_ROUND=recover HOLD_SLACK_MARGIN=0 \
	  ECO_OUT=$(ECO_DIR)/5_route_recover.odb $(ECO_RUN) > $(ECO_DIR)/eco_recover.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco_recover.log; exit 1; }
	@grep -E "^(eco:|worst slack)|RSZ-0032|DRT-0199" $(ECO_DIR)/eco_recover.log | tail -8
	cp $(ECO_DIR)/5_route_recover.odb $(ROUTE_DB)
	$(ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report$(if $(VIA_PREFIX),, do-gds)
	$(if $(VIA_PREFIX),$(PREFIX_VIAS_GDS))
	LAYOUT_DB=$(ORFS_RESULTS)/6_final.odb LAYOUT_DEF=$(FINAL_DEF) $(PNR_RUN) flow/write_def.tcl
	$(if $(VIA_PREFIX),$(PREFIX_VIAS) $(FINAL_DEF) $(FINAL_DEF))
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	rm -f $(FINAL_DIR)/reports.done $(ROUTED_PICTURE)
	$(MAKE) --no-print-directory -o $(FINAL_GDS) $(FINAL_DIR)/reports.done $(ROUTED_PICTURE)
	$(MAKE) --no-print-directory -o $(FINAL_GDS) check_layout

# Sign-off of the final layout
signoff_quick: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff_quick

# Supply feed points of the static drop, from the final layout's M9 straps
power_sources:
	$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --out $(POWER_TABLE)

# Everything from the sources: the layout to GDS with its ECO, the sign-off command, and the
# project's own checks of what the command does not measure
OWN_CHECKS := model_check check_layout own_scripts

# The shift is also run with smp_clk 3 ns after and before core_clk, and must break with the
# lockup latch bypassed when smp_clk leads.
SCAN_CHECK = scripts/check_scan.sh --def $(FINAL_DEF) --chains $(FLOW_BUILD)/scan/chains.tsv

own_scripts:
	scripts/check_latency.sh
	scripts/check_latency.sh --period $(FAST_CORE_NS) --cases $(CASES_1228_DIR)
	scripts/check_reset_x.sh
	$(SCAN_CHECK)
	$(SCAN_CHECK) --skew 3000
	$(SCAN_CHECK) --skew -3000
	@if $(SCAN_CHECK) --bypass-lockup --skew -3000 > $(FINAL_DIR)/scan_bypass.log 2>&1; then \
	  echo "scan: the bypassed lockup latch was not caught"; exit 1; \
	elif grep -qE ', [1-9][0-9]* of [0-9]+ bits wrong' $(FINAL_DIR)/scan_bypass.log; then \
	  echo "scan: bypassed lockup latch caught: $$(grep -m1 -E ', [1-9][0-9]* of [0-9]+ bits wrong' $(FINAL_DIR)/scan_bypass.log)"; \
	else \
	  tail -5 $(FINAL_DIR)/scan_bypass.log; echo "scan: the bypassed run failed for another reason"; exit 1; \
	fi

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures. The
# release run takes SIGNOFF_FLAGS=--release, which applies the release bars and compares the
# figures with runs/signoff.csv; the command refuses --record in the same run.
# SIGNOFF_FAST_FLAGS sets the 1.2288 GHz grade's apart, for a release whose fast grade is
# left open.
SIGNOFF_FLAGS ?=
SIGNOFF_FAST_FLAGS ?= $(SIGNOFF_FLAGS)

# Both grades are signed off on the one layout, one run after the other, whatever the first
# verdict. The target fails if either run or any own check fails.
signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory power_sources
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	  signoff run $(SIGNOFF_FAST_CONFIG) $(SIGNOFF_FAST_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory $(OWN_CHECKS) || exit 1; exit $${status:-0}
