# ECO 1: interval status counters, on the release 1.0 layout
# The release's RTL, bench and scripts stay as they are. The change is a set of patches that
# are applied to a copy of the sources in $(ECO1_SRC), whose bench cases are generated again
# by the patched model.

ECO1_DIR     := $(CURDIR)/build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_COPY    := design.json rtl tb model tests sim scripts
ECO1_DESIGN  := $(ECO1_DIR)/design.json

.PHONY: eco1_src eco1_bench

# Patched copy of the sources
# Every generated case is written again by the patched model; smoke is written by hand and
# changed by the bench patch.
$(ECO1_DIR)/stamps/src: FORCE
	@$(STAMP) $@ eco/eco1.mk $(ECO1_PATCHES) $(sort $(shell find $(ECO1_COPY) -type f -not -name '*.pyc'))

$(ECO1_SRC)/copy.done: $(ECO1_DIR)/stamps/src
	@echo "eco1: patched copy of the sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPY) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; done
	cd $(ECO1_SRC) && { $(PYTHON) model/gen_cases.py && $(PYTHON) model/gen_cases.py report_order; } > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	@tail -1 $(ECO1_SRC)/gen_cases.log
	@touch $@

# Design description for the sign-off command, whose paths start at the project's root
$(ECO1_DESIGN): $(ECO1_SRC)/copy.done eco/design_json.py
	$(PYTHON) eco/design_json.py --source $(ECO1_SRC)/design.json --prefix build/eco1/src --out $@

eco1_src: $(ECO1_DESIGN)

# Bench runs of the patched copy
eco1_bench: $(ECO1_SRC)/copy.done
	cd $(ECO1_SRC) && scripts/run_bench.sh

# Self-tests of the patched model, and the unit testbenches of the patched copy's control
# units, with the report sender's cases at the exact cycle of an interval report
.PHONY: eco1_units
eco1_units: $(ECO1_SRC)/copy.done
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py
	cd $(ECO1_SRC) && tb/unit/run_control_units.sh && tb/unit/run_search_units.sh

# Synthesis of the patched RTL, with the release's script and settings
ECO1_FLOW  := $(ECO1_DIR)/flow
ECO1_SYNTH := $(ECO1_FLOW)/synth/rake_slice.v

$(ECO1_DIR)/files.f: $(ECO1_SRC)/copy.done
	$(PYTHON) -c 'import json,os,sys; print("\n".join(os.path.abspath(os.path.join(sys.argv[1], f)) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO1_SRC) > $@

# The inner make sees its own build folder, so its synthesis rule is the release's
eco1_synth: $(ECO1_DIR)/files.f
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) FILE_LIST=$(ECO1_DIR)/files.f synth

.PHONY: eco1_synth

# Gate patch: the logic that the change adds to the released netlist, synthesized alone
# The patch gets a period of 450 ps, so that its paths leave the released layout's clock tree,
# wires and register pins the rest of the 943 ps.
ECO1_PATCH_SOURCES := $(sort $(wildcard eco/patch/*.sv))
ECO1_PATCH         := $(ECO1_DIR)/patch/rake_eco1_patch.v
ECO1_PATCH_PERIOD  := 450

$(ECO1_DIR)/stamps/patch: FORCE $(FLOW_BUILD)/cells/dont_use.txt
	@$(STAMP) $@ $(ECO1_PATCH_SOURCES) $(ECO_SYNTH_SCRIPT) $(FLOW_BUILD)/cells/dont_use.txt \
	  --text "$(TOOL_VERSIONS) $(CELL_LIBS) $(ECO1_PATCH_PERIOD)"

$(ECO1_PATCH): $(ECO1_DIR)/stamps/patch
	@echo "eco1: synthesis of the gate patch"
	mkdir -p $(dir $@)
	SYNTH_OUT=$(dir $@) SYNTH_TOP=rake_eco1_patch SYNTH_SOURCES="$(ECO1_PATCH_SOURCES)" \
	SYNTH_DONT_USE=$(FLOW_BUILD)/cells/dont_use.txt SYNTH_CELL_LIBS="$(CELL_LIBS)" \
	SYNTH_PERIOD_PS=$(ECO1_PATCH_PERIOD) SYNTH_THREADS=$(NUM_CORES) \
	$(ECO_SYNTH_RUN) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(dir $@)synth.log || true

# Edit list: the patch's cells in free sites near their loads, the fill under them, and
# their joins to the released layout, with the new registers on the scan chains
ECO1_START  := $(ORFS_RESULTS)/6_final.odb
ECO1_EDITS  := $(ECO1_DIR)/edits.tsv
ECO1_CHAINS := $(ECO1_DIR)/chains.tsv
CELL_LEFS    = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))

$(ECO1_DIR)/stamps/edits: FORCE $(ECO1_PATCH) eco1_synth
	@$(STAMP) $@ $(ECO1_PATCH) eco/eco1_ports.tsv eco/make_edits.py $(FINAL_DEF) $(FLOW_BUILD)/scan/chains.tsv \
	  $(ECO1_SYNTH) $(FLOW_BUILD)/synth/rake_slice.v

# The released layout is the one after its repair stage (make eco), which writes the routed
# database in place; a route stage run again since then would give the ECO the wrong start.
$(ECO1_EDITS): $(ECO1_DIR)/stamps/edits
	@cmp -s $(ROUTE_DB) $(ECO_DIR)/5_route_shift.odb && test $(ECO1_START) -nt $(ECO_DIR)/5_route_shift.odb \
	  || { echo "eco1: the released layout lacks its repair stage; run make eco first"; exit 1; }
	$(PYTHON) eco/make_edits.py --patch $(ECO1_PATCH) --ports eco/eco1_ports.tsv --def $(FINAL_DEF) \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --synth $(ECO1_SYNTH) --released-synth $(FLOW_BUILD)/synth/rake_slice.v \
	  --chains $(FLOW_BUILD)/scan/chains.tsv --edits $@ --chains-out $(ECO1_CHAINS)

# Layout: the edits on the released routed database, routing of the changed nets and fill
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_ROUTE  := $(ECO1_LAYOUT)/eco1_route.odb

$(ECO1_DIR)/stamps/layout: FORCE $(ECO1_EDITS)
	@$(STAMP) $@ $(ECO1_EDITS) eco/eco1_layout.tcl $(ECO1_START) $(ORFS_RESULTS)/6_final.sdc \
	  --text "$(TOOL_VERSIONS) $(NUM_CORES)"

$(ECO1_ROUTE): $(ECO1_DIR)/stamps/layout
	@echo "eco1: edits, routing and fill on the released layout"
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_LAYOUT)
	ECO_LIBS_SLOW="$(CORNER_LIBS_slow)" ECO_LIBS_FAST="$(CORNER_LIBS_fast)" ECO_DONT_USE=$(FLOW_BUILD)/cells/dont_use.txt \
	ECO_START=$(ECO1_START) ECO_SDC=$(ORFS_RESULTS)/6_final.sdc ECO_EDITS=$(ECO1_EDITS) ECO_REPORTS=$(ECO1_LAYOUT) \
	ECO_OUT=$@.new FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) eco/eco1_layout.tcl > $(ECO1_LAYOUT)/eco1.log 2>&1 \
	  || { grep -E "^eco1|Error|ERROR" $(ECO1_LAYOUT)/eco1.log | tail -20; exit 1; }
	@grep -E "^(eco1:|worst slack)|DRT-0199" $(ECO1_LAYOUT)/eco1.log | tail -14
	mv $@.new $@

# Final database, DEF and GDS, by the flow's last steps in a variant of their own
ECO1_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/rake_slice/eco1
ECO1_FINAL   := $(ECO1_DIR)/final
ECO1_DEF     := $(ECO1_FINAL)/rake_slice.def
ECO1_GDS     := $(ECO1_FINAL)/rake_slice.gds

$(ECO1_GDS): $(ECO1_ROUTE)
	@echo "eco1: final database and GDS"
	rm -rf $(ECO1_RESULTS) $(FLOW_BUILD)/orfs/logs/asap7/rake_slice/eco1 $(FLOW_BUILD)/orfs/reports/asap7/rake_slice/eco1
	mkdir -p $(ECO1_RESULTS) $(ECO1_FINAL)
	cp $(ECO1_ROUTE) $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ORFS_MAKE) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds
	LAYOUT_DB=$(ECO1_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO1_DEF) $(PNR_RUN) flow/write_def.tcl
	cp $(ECO1_RESULTS)/6_final.gds $@

.PHONY: eco1_layout
eco1_layout: $(ECO1_GDS)

# Own checks of the ECO's layout: cell list and hold buffers, floorplan and chains, the scan
# shift through every chain (also with either clock 3 ns late, and failing with the lockup
# latch bypassed), and the four-state reset check on the patched RTL and on the netlist
ECO1_SCAN_CHECK = scripts/check_scan.sh --def $(ECO1_DEF) --chains $(ECO1_CHAINS)

.PHONY: eco1_checks
eco1_checks: $(ECO1_GDS)
	$(PYTHON) scripts/check_cells.py --def $(ECO1_DEF) --cells $(FLOW_BUILD)/cells
	$(PYTHON) scripts/check_floorplan.py --def $(ECO1_DEF) --config flow/config.mk --chains $(ECO1_CHAINS) --util-max 0.80
	$(ECO1_SCAN_CHECK)
	$(ECO1_SCAN_CHECK) --skew 3000
	$(ECO1_SCAN_CHECK) --skew -3000
	@if $(ECO1_SCAN_CHECK) --bypass-lockup --skew -3000 > $(ECO1_FINAL)/scan_bypass.log 2>&1; then \
	  echo "scan: the bypassed lockup latch was not caught"; exit 1; \
	elif grep -qE ', [1-9][0-9]* of [0-9]+ bits wrong' $(ECO1_FINAL)/scan_bypass.log; then \
	  echo "scan: bypassed lockup latch caught: $$(grep -m1 -E ', [1-9][0-9]* of [0-9]+ bits wrong' $(ECO1_FINAL)/scan_bypass.log)"; \
	else \
	  tail -5 $(ECO1_FINAL)/scan_bypass.log; echo "scan: the bypassed run failed for another reason"; exit 1; \
	fi
	scripts/check_reset_x.sh --design $(ECO1_SRC)/design.json
	scripts/check_reset_x.sh --def $(ECO1_DEF)

# Sign-off of the ECO: its layout from the released one, the sign-off command on the ECO's
# configuration, the equivalence of its netlist and the patched RTL, and its own checks
ECO1_CONFIG := signoff/rake_slice_eco1.toml

.PHONY: signoff_eco1
signoff_eco1:
	$(MAKE) --no-print-directory eco1_layout eco1_src
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory eco1_equiv eco1_checks || exit 1; exit $${status:-0}

# Slack of the new paths at SS (setup) and FF (hold), with the ECO's sign-off parasitics
ECO1_SIGNOFF := $(CURDIR)/build/signoff/rake_slice_eco1

.PHONY: eco1_paths
eco1_paths: NUM_CORES = 4
eco1_paths:
	@$(foreach corner,SS FF,PATHS_CORNER=$(corner) PATHS_LIBS="$(if $(filter SS,$(corner)),$(CORNER_LIBS_slow),$(CORNER_LIBS_fast))" \
	  PATHS_SPEF=$(ECO1_SIGNOFF)/parasitics/$(corner).spef LAYOUT_DB=$(ECO1_RESULTS)/6_final.odb LAYOUT_SDC=$(FUNC_SDC) \
	  $(PNR_RUN) eco/eco1_paths.tcl > $(ECO1_FINAL)/paths_$(corner).log 2>&1 \
	  || { grep "^eco1_paths:" $(ECO1_FINAL)/paths_$(corner).log || tail -20 $(ECO1_FINAL)/paths_$(corner).log; exit 1; }; \
	grep "^eco1_paths:" $(ECO1_FINAL)/paths_$(corner).log;)

# Hand-off views of the ECO's layout, beside the release's, from the layout as it stands
.PHONY: eco1_handoff
eco1_handoff:
	@test -f $(ECO1_DEF) -a -f $(ECO1_GDS) || { echo "handoff: no ECO 1 layout in $(ECO1_FINAL); make signoff builds it"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_ECO=1 FINAL_DIR=$(ECO1_FINAL) FINAL_DEF=$(ECO1_DEF) FINAL_GDS=$(ECO1_GDS) \
	  HANDOFF_DIR=$(CURDIR)/build/handoff/eco1

# Picture of the ECO's routed layout
runs/rake_slice_eco1_routed.png: $(ECO1_GDS) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO1_DEF) IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init flow/save_image.tcl > $(ECO1_FINAL)/image.log 2>&1
