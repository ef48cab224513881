# rake_slice_l2: synthesis and layout of the derivative
# The derivative runs the four-lane flow's rules in an inner make with its own build folder,
# settings, pin table and constraints. It is signed off at 1.06 GHz only, so synthesis and
# layout close against the 943 ps functional SDC.

L2_FLOW   := $(L2_DIR)/flow
L2_FILES  := $(L2_DIR)/files.f
L2_CONFIG := l2/flow/config.mk
L2_PINS   := l2/flow/pin_positions.tsv
L2_PLACED := $(L2_FLOW)/place/$(L2_TOP)_placed.def
L2_FINAL  := $(L2_FLOW)/final/$(L2_TOP).def
L2_GDS    := $(L2_FLOW)/final/$(L2_TOP).gds
L2_CHAINS := $(L2_FLOW)/scan/chains.tsv

.PHONY: l2_synth l2_place l2_place_checks l2_picture l2_pin_table l2_pin_table_check l2_final l2_eco \
        l2_checks l2_check_mutations l2_congestion l2_paths l2_power_sources l2_quick l2_layout

# Source list of the two-lane copy
$(L2_FILES): $(L2_SRC)/copy.done
	@$(PYTHON) -c 'import json,os,sys; root=sys.argv[1]; print("\n".join(os.path.join(root, f) for f in json.load(open(os.path.join(root, "design.json")))["files"]))' $(L2_SRC) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The inner make's settings
# The floorplan check also holds the layout to the derivative's eight memories, which the
# memory mutation breaks.
L2_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(L2_FLOW) FILE_LIST=$(L2_FILES) DESIGN_TOP=$(L2_TOP) VIA_PREFIX=$(L2_TOP)_ CLOSE_SDC=$(FUNC_SDC) \
          LAYOUT_CONFIG=$(L2_CONFIG) FLOORPLAN_FILES="l2/flow/floorplan.tcl $(L2_PINS)" \
          FLOORPLAN_CHECKS="--memories l2/flow/memories.tsv" \
          FLOORPLAN_MUTATIONS="orientation pin-side bus-order pin-moved pin-renamed keep-out track layer utilization utilization-low aspect memory" \
          PLACED_PICTURE=runs/rake_slice_l2_placed.png ROUTED_PICTURE=runs/rake_slice_l2_routed.png \
          POWER_TABLE=signoff/rake_slice_l2.power.toml

# Synthesis with release 1.4's script and settings
l2_synth: $(L2_FILES)
	@$(L2_MAKE) synth

# Floorplan, power grid, scan and global placement, with the floorplan check
l2_place: $(L2_FILES)
	@$(L2_MAKE) place

# The pin table, written from the placed macros
# The pins follow the four-lane table's sides, layers, sizes and bus order. The table is
# committed, so the check regenerates it from the placed layout and compares.
l2_pin_table: l2_place
	$(PYTHON) l2/flow/pin_table.py --def $(L2_PLACED) --out $(L2_PINS)

# The check must also fail on a copy of the table with core_clk one pin pitch east.
l2_pin_table_check: l2_place
	$(PYTHON) l2/flow/pin_table.py --def $(L2_PLACED) --out $(L2_PINS) --check
	@awk -F '\t' -v OFS='\t' '$$1 == "core_clk" { $$4 += 96 } { print }' $(L2_PINS) > $(L2_FLOW)/place/pin_table_moved.tsv
	@if $(PYTHON) l2/flow/pin_table.py --def $(L2_PLACED) --out $(L2_FLOW)/place/pin_table_moved.tsv --check \
	    > $(L2_FLOW)/place/pin_table_moved.log 2>&1; then \
	  echo "l2_pin_table: the moved core_clk was not caught"; exit 1; \
	else \
	  echo "l2_pin_table: moved core_clk caught: $$(grep -m1 '^-core_clk' $(L2_FLOW)/place/pin_table_moved.log)"; \
	fi

# Spare cells of the placed layout, and each rule of both checks failing once
l2_place_checks: l2_place l2_pin_table_check
	@$(L2_MAKE) check_spares check_spares_mutations check_floorplan_mutations

l2_picture: $(L2_FILES)
	@$(L2_MAKE) picture

# Clock tree, routing and GDS, then the repair rounds on the routed database
l2_final: $(L2_FILES)
	@$(L2_MAKE) final

l2_eco: $(L2_FILES)
	@$(L2_MAKE) eco

# Own checks of the routed layout
# Cell list, SLVT and hold buffers, floorplan, pins, memories and chains, and spare cells
# (check_layout), then the scan shift through every chain, plain, with either clock 3 ns late
# and failing with the lockup latch bypassed, and the four-state reset check on the netlist.
L2_SCAN_CHECK = scripts/check_scan.sh --design $(L2_SRC)/design.json --def $(L2_FINAL) --chains $(L2_CHAINS)

l2_checks: $(L2_FILES)
	@$(L2_MAKE) -o $(L2_GDS) check_layout
	$(L2_SCAN_CHECK)
	$(L2_SCAN_CHECK) --skew 3000
	$(L2_SCAN_CHECK) --skew -3000
	@if $(L2_SCAN_CHECK) --bypass-lockup --skew -3000 > $(L2_FLOW)/final/scan_bypass.log 2>&1; then \
	  echo "scan: the bypassed lockup latch was not caught"; exit 1; \
	elif grep -qE ', [1-9][0-9]* of [0-9]+ bits wrong' $(L2_FLOW)/final/scan_bypass.log; then \
	  echo "scan: bypassed lockup latch caught: $$(grep -m1 -E ', [1-9][0-9]* of [0-9]+ bits wrong' $(L2_FLOW)/final/scan_bypass.log)"; \
	else \
	  tail -5 $(L2_FLOW)/final/scan_bypass.log; echo "scan: the bypassed run failed for another reason"; exit 1; \
	fi
	scripts/check_reset_x.sh --design $(L2_SRC)/design.json --def $(L2_FINAL)

# Each rule of the cell and chain checks failing once on the routed layout, a chain listed one
# flop long, and the four-state reset check without resets and with an unknown input
l2_check_mutations: $(L2_FILES)
	@$(L2_MAKE) -o $(L2_GDS) check_layout_mutations
	@if $(L2_SCAN_CHECK) --wrong-length 3 > $(L2_FLOW)/final/scan_wrong_length.log 2>&1; then \
	  echo "scan: the wrong length of chain 3 was not caught"; exit 1; \
	else \
	  echo "scan: wrong length caught: $$(grep -m1 'chain 3:' $(L2_FLOW)/final/scan_wrong_length.log)"; \
	fi
	@for fault in no_reset x_input; do \
	  log=$(L2_FLOW)/final/reset_x_$$fault.log; \
	  if scripts/check_reset_x.sh --design $(L2_SRC)/design.json --def $(L2_FINAL) --fault $$fault > $$log 2>&1; then \
	    echo "reset_x: fault $$fault was not caught"; exit 1; \
	  else \
	    echo "reset_x: fault $$fault caught: $$(grep -m1 ' unknown in ' $$log)"; \
	  fi; \
	done

# Congestion of the tree stage's layout, routed again globally for the picture
L2_CTS_DEF := $(L2_FLOW)/cts/$(L2_TOP)_cts.def

runs/rake_slice_l2_congestion.png: $(L2_FLOW)/orfs/results/asap7/$(L2_TOP)/base/4_cts.odb flow/congestion_image.tcl
	@mkdir -p $(dir $(L2_CTS_DEF))
	LAYOUT_DB=$< LAYOUT_DEF=$(L2_CTS_DEF) $(PNR_RUN) flow/write_def.tcl > $(L2_FLOW)/cts/write_def.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(L2_CTS_DEF) IMAGE=$@ FLOW_HOME=$(FLOW_HOME) \
	  MACRO_LEFS="$(foreach m,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef) $(L2_FLOW)/macros/fakeregfile_128x64.lef" \
	  openroad -no_init -gui -threads 1 flow/congestion_image.tcl > $(L2_FLOW)/cts/congestion_image.log 2>&1
	@sed -n '/GRT-0096/,/^Total/p' $(L2_FLOW)/cts/congestion_image.log | tail -1

l2_congestion: runs/rake_slice_l2_congestion.png

# Worst paths of the routed layout by unit, on the flow's own extraction at 943 ps
l2_paths: $(L2_FILES)
	@$(L2_MAKE) timing_classes CLASS_STAGE=routed CLASS_SDC=$(FUNC_SDC) CLASS_MARGIN=60

# Supply feed points of the derivative's own bumps, from its final layout
l2_power_sources:
	@$(L2_MAKE) power_sources

# The first full pass: the layout to GDS with its repair rounds, the own checks and their
# faults, the congestion picture and the feed points
l2_layout:
	$(MAKE) --no-print-directory l2_final
	$(MAKE) --no-print-directory l2_eco
	$(MAKE) --no-print-directory l2_checks l2_check_mutations l2_congestion l2_power_sources

# Slack, electrical rules and clocks of the final layout
# The shared sign-off settings name the four-lane build's copy of the register file view,
# which is made from the platform's by the same rule, so it is made here too.
l2_quick: $(REGFILE_LEF)
	signoff run signoff/rake_slice_l2.toml --only slack,electrical,clocks --out build/signoff_l2_quick
