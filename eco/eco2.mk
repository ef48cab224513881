# ECO 2: symmetric soft symbols, in metal on release 1.4's layout
# Release 1.4's RTL, cases and scripts stay as they are. The RTL patch is applied to a copy of
# rtl/, whose synthesis is the equivalence check's reference, and the bench runs ECO 2's own
# cases of each grade.

ECO2_DIR         := $(CURDIR)/build/eco2
ECO2_SRC         := $(ECO2_DIR)/src
ECO2_DESIGN      := $(ECO2_DIR)/design.json
ECO2_DESIGN_1228 := $(ECO2_DIR)/design_1228.json

.PHONY: eco2_src eco2_synth eco2_layout eco2_checks eco2_paths eco2_handoff signoff_eco2

# Patched copy of the RTL
# The four-state reset check takes its testbench and memory models from beside the design
# file, so those are copied too.
ECO2_COPY := design.json rtl tb/checks sim

$(ECO2_DIR)/stamps/src: FORCE
	@$(STAMP) $@ eco/eco2.mk eco/rtl.patch $(sort $(shell find $(ECO2_COPY) -type f))

$(ECO2_SRC)/copy.done: $(ECO2_DIR)/stamps/src
	@echo "eco2: patched copy of the RTL"
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tb
	cp -r design.json rtl sim $(ECO2_SRC)/
	cp -r tb/checks $(ECO2_SRC)/tb/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < eco/rtl.patch
	@touch $@

# Design files of both grades, whose paths start at the project's root
$(ECO2_DESIGN): $(ECO2_SRC)/copy.done design.json eco/design_json.py
	$(PYTHON) eco/design_json.py --source design.json --rtl build/eco2/src/rtl --cases tests/cases_eco2 --out $@

$(ECO2_DESIGN_1228): $(ECO2_SRC)/copy.done $(FAST_DESIGN) eco/design_json.py
	$(PYTHON) eco/design_json.py --source $(FAST_DESIGN) --rtl build/eco2/src/rtl --cases tests/cases_eco2_1228 --out $@

eco2_src: $(ECO2_DESIGN) $(ECO2_DESIGN_1228)

# Synthesis of the patched RTL, with release 1.4's script and settings
# The inner make sees its own build folder, so its synthesis rule is the release's.
ECO2_FLOW  := $(ECO2_DIR)/flow
ECO2_SYNTH := $(ECO2_FLOW)/synth/rake_slice.v

$(ECO2_DIR)/files.f: $(ECO2_DESIGN)
	@$(PYTHON) -c 'import json,os,sys; print("\n".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

eco2_synth: $(ECO2_DIR)/files.f
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO2_FLOW) FILE_LIST=$(ECO2_DIR)/files.f synth

# Layout: spare gates wired on release 1.4's routed database, and the changed nets routed
# The start is the layout after its repair stage (make eco), which writes the routed
# database in place; a route stage run again since then would give the ECO the wrong start.
ECO2_START  := $(ORFS_RESULTS)/6_final.odb
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_ROUTE  := $(ECO2_LAYOUT)/eco2_route.odb
ECO2_USED   := $(ECO2_LAYOUT)/spares_used.txt

$(ECO2_DIR)/stamps/layout: FORCE
	@cmp -s $(ROUTE_DB) $(ECO_DIR)/5_route_recover.odb && test $(ECO2_START) -nt $(ECO_DIR)/5_route_recover.odb \
	  || { echo "eco2: release 1.4's layout lacks its repair stage; run make eco first"; exit 1; }
	@$(STAMP) $@ eco/eco2_layout.tcl $(ECO2_START) $(ORFS_RESULTS)/6_final.sdc --text "$(TOOL_VERSIONS) $(NUM_CORES)"

$(ECO2_ROUTE): $(ECO2_DIR)/stamps/layout
	@echo "eco2: spare gates wired and routed on release 1.4's layout"
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_LAYOUT)
	ECO_LIBS_SLOW="$(CORNER_LIBS_slow)" ECO_LIBS_FAST="$(CORNER_LIBS_fast)" ECO_START=$(ECO2_START) \
	ECO_SDC=$(ORFS_RESULTS)/6_final.sdc ECO_REPORTS=$(ECO2_LAYOUT) ECO_OUT=$@.new FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) eco/eco2_layout.tcl > $(ECO2_LAYOUT)/eco2.log 2>&1 \
	  || { grep -E "^eco2|Error|ERROR" $(ECO2_LAYOUT)/eco2.log | tail -20; exit 1; }
	@grep -E "^(eco2:|worst slack)|DRT-0199" $(ECO2_LAYOUT)/eco2.log | tail -14
	mv $@.new $@

# Final database, DEF and GDS, by the flow's last steps in a variant of their own
ECO2_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/rake_slice/eco2
ECO2_FINAL   := $(ECO2_DIR)/final
ECO2_DEF     := $(ECO2_FINAL)/rake_slice.def
ECO2_GDS     := $(ECO2_FINAL)/rake_slice.gds

$(ECO2_GDS): $(ECO2_ROUTE)
	@echo "eco2: final database and GDS"
	rm -rf $(ECO2_RESULTS) $(FLOW_BUILD)/orfs/logs/asap7/rake_slice/eco2 $(FLOW_BUILD)/orfs/reports/asap7/rake_slice/eco2
	mkdir -p $(ECO2_RESULTS) $(ECO2_FINAL)
	cp $(ECO2_ROUTE) $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ORFS_MAKE) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report do-gds
	LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO2_DEF) $(PNR_RUN) flow/write_def.tcl
	cp $(ECO2_RESULTS)/6_final.gds $@

eco2_layout: $(ECO2_GDS) runs/rake_slice_eco2_routed.png

# Picture of the ECO's routed layout
runs/rake_slice_eco2_routed.png: $(ECO2_GDS) flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_DEF) IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init flow/save_image.tcl > $(ECO2_FINAL)/image.log 2>&1

# Own checks of the ECO's layout: cell list and hold buffers, floorplan and chains, the spare
# cells with those that the ECO uses, the scan shift through every chain (also with either
# clock 3 ns late, and failing with the lockup latch bypassed), and the four-state reset check
# on the patched RTL and on the netlist
ECO2_SCAN_CHECK = scripts/check_scan.sh --def $(ECO2_DEF) --chains $(FLOW_BUILD)/scan/chains.tsv

eco2_checks: $(ECO2_GDS) $(ECO2_SRC)/copy.done
	$(PYTHON) scripts/check_cells.py --def $(ECO2_DEF) --cells $(FLOW_BUILD)/cells
	$(PYTHON) scripts/check_floorplan.py --def $(ECO2_DEF) --config flow/config.mk --chains $(FLOW_BUILD)/scan/chains.tsv \
	  --util-max 0.80
	$(SPARE_CHECK) --def $(ECO2_DEF) --registers-from $(PLACED_DEF) --used $(ECO2_USED)
	$(ECO2_SCAN_CHECK)
	$(ECO2_SCAN_CHECK) --skew 3000
	$(ECO2_SCAN_CHECK) --skew -3000
	@if $(ECO2_SCAN_CHECK) --bypass-lockup --skew -3000 > $(ECO2_FINAL)/scan_bypass.log 2>&1; then \
	  echo "scan: the bypassed lockup latch was not caught"; exit 1; \
	elif grep -qE ', [1-9][0-9]* of [0-9]+ bits wrong' $(ECO2_FINAL)/scan_bypass.log; then \
	  echo "scan: bypassed lockup latch caught: $$(grep -m1 -E ', [1-9][0-9]* of [0-9]+ bits wrong' $(ECO2_FINAL)/scan_bypass.log)"; \
	else \
	  tail -5 $(ECO2_FINAL)/scan_bypass.log; echo "scan: the bypassed run failed for another reason"; exit 1; \
	fi
	scripts/check_reset_x.sh --design $(ECO2_SRC)/design.json
	scripts/check_reset_x.sh --def $(ECO2_DEF)

# Sign-off of the ECO at both grades: release 1.4's layout with its repair round, the ECO on
# it, the patched RTL and its synthesis, the sign-off command on both ECO configurations, and
# the own checks, with both rebuilt layouts compared with the released ones
ECO2_CONFIG      := signoff/rake_slice_eco2.toml
ECO2_FAST_CONFIG := signoff/rake_slice_eco2_1228.toml

signoff_eco2:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco2_layout eco2_src eco2_synth
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	  signoff run $(ECO2_FAST_CONFIG) $(SIGNOFF_FAST_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory eco2_checks check_released || exit 1; exit $${status:-0}

# Slack of the paths through the spare gates at SS (setup) and FF (hold), at both grades,
# with the 1.2288 GHz sign-off run's parasitics
ECO2_SIGNOFF := $(CURDIR)/build/signoff/rake_slice_eco2_1228

eco2_paths: NUM_CORES = 4
eco2_paths:
	@$(foreach corner,SS FF,$(foreach sdc,$(FUNC_SDC) $(FAST_SDC),PATHS_CORNER=$(corner) \
	  PATHS_LIBS="$(if $(filter SS,$(corner)),$(CORNER_LIBS_slow),$(CORNER_LIBS_fast))" \
	  PATHS_SPEF=$(ECO2_SIGNOFF)/parasitics/$(corner).spef LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb LAYOUT_SDC=$(sdc) \
	  PATHS_USED=$(ECO2_LAYOUT)/eco2_gates.tsv $(PNR_RUN) eco/eco2_paths.tcl > $(ECO2_FINAL)/paths_$(corner)_$(notdir $(sdc)).log 2>&1 \
	  || { grep "^eco2_paths:" $(ECO2_FINAL)/paths_$(corner)_$(notdir $(sdc)).log || tail -20 $(ECO2_FINAL)/paths_$(corner)_$(notdir $(sdc)).log; exit 1; }; \
	grep "^eco2_paths:" $(ECO2_FINAL)/paths_$(corner)_$(notdir $(sdc)).log;))

# Hand-off views of the ECO's layout, beside the release's, from the layout as it stands, then
# compared with release 1.5's views
eco2_handoff:
	@test -f $(ECO2_DEF) -a -f $(ECO2_GDS) || { echo "handoff: no ECO 2 layout in $(ECO2_FINAL); make signoff_eco2 builds it"; exit 1; }
	$(MAKE) --no-print-directory handoff FINAL_DIR=$(ECO2_FINAL) FINAL_DEF=$(ECO2_DEF) FINAL_GDS=$(ECO2_GDS) \
	  HANDOFF_DIR=$(CURDIR)/build/handoff/eco2
	$(MAKE) --no-print-directory check_released_views
