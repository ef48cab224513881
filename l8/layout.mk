# rake_slice_l8: synthesis and layout of the derivative
# The derivative runs the four-lane flow's rules in an inner make with its own build folder,
# settings, pin table and constraints. It is signed off at 1.06 GHz only, so synthesis and
# layout close against the 943 ps functional SDC.

L8_FLOW   := $(L8_DIR)/flow
L8_FILES  := $(L8_DIR)/files.f
L8_CONFIG := l8/flow/config.mk
L8_PINS   := l8/flow/pin_positions.tsv
L8_PLACED := $(L8_FLOW)/place/$(L8_TOP)_placed.def
L8_FINAL  := $(L8_FLOW)/final/$(L8_TOP).def
L8_GDS    := $(L8_FLOW)/final/$(L8_TOP).gds
L8_CHAINS := $(L8_FLOW)/scan/chains.tsv

.PHONY: l8_synth l8_place l8_place_checks l8_picture l8_pin_table l8_pin_table_check l8_final l8_eco \
        l8_checks l8_check_mutations l8_congestion l8_density l8_paths l8_power_sources l8_quick l8_layout

# Source list of the eight-lane copy
$(L8_FILES): $(L8_SRC)/copy.done
	@$(PYTHON) -c 'import json,os,sys; root=sys.argv[1]; print("\n".join(os.path.join(root, f) for f in json.load(open(os.path.join(root, "design.json")))["files"]))' $(L8_SRC) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The inner make's settings
# The memory list gives each of the 27 macros its orientation too, since the east half's
# macros face the other way, and the combine buffer stands in the central strip. The slew
# round of the repairs is this block's alone: its test_mode tree broke sign-off's slew limit
# at the clock gates' SE pins (run 52).
L8_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(L8_FLOW) FILE_LIST=$(L8_FILES) DESIGN_TOP=$(L8_TOP) VIA_PREFIX=$(L8_TOP)_ CLOSE_SDC=$(FUNC_SDC) \
          ECO_SLEW_ROUND=1 \
          LAYOUT_CONFIG=$(L8_CONFIG) FLOORPLAN_FILES="l8/flow/floorplan.tcl $(L8_PINS)" \
          FLOORPLAN_CHECKS="--memories l8/flow/memories.tsv --combine-buffer centre" \
          FLOORPLAN_MUTATIONS="orientation pin-side bus-order pin-moved pin-renamed keep-out track layer utilization utilization-low aspect memory combine-moved" \
          PLACED_PICTURE=runs/rake_slice_l8_placed.png ROUTED_PICTURE=runs/rake_slice_l8_routed.png \
          POWER_TABLE=signoff/rake_slice_l8.power.toml

# Synthesis with release 1.4's script and settings
l8_synth: $(L8_FILES)
	@$(L8_MAKE) synth

# Floorplan, power grid, scan and global placement, with the floorplan check
l8_place: $(L8_FILES)
	@$(L8_MAKE) place

# The pin table, written from the placed macros
# The pins follow the four-lane table's sides, layers, sizes and bus order. The table is
# committed, so the check regenerates it from the placed layout and compares.
l8_pin_table: l8_place
	$(PYTHON) l8/flow/pin_table.py --def $(L8_PLACED) --out $(L8_PINS)

# The check must also fail on a copy of the table with core_clk one pin pitch east.
l8_pin_table_check: l8_place
	$(PYTHON) l8/flow/pin_table.py --def $(L8_PLACED) --out $(L8_PINS) --check
	@awk -F '\t' -v OFS='\t' '$$1 == "core_clk" { $$4 += 96 } { print }' $(L8_PINS) > $(L8_FLOW)/place/pin_table_moved.tsv
	@if $(PYTHON) l8/flow/pin_table.py --def $(L8_PLACED) --out $(L8_FLOW)/place/pin_table_moved.tsv --check \
	    > $(L8_FLOW)/place/pin_table_moved.log 2>&1; then \
	  echo "l8_pin_table: the moved core_clk was not caught"; exit 1; \
	else \
	  echo "l8_pin_table: moved core_clk caught: $$(grep -m1 '^-core_clk' $(L8_FLOW)/place/pin_table_moved.log)"; \
	fi

# Spare cells of the placed layout, and each rule of both checks failing once
l8_place_checks: l8_place l8_pin_table_check
	@$(L8_MAKE) check_spares check_spares_mutations check_floorplan_mutations

l8_picture: $(L8_FILES)
	@$(L8_MAKE) picture

# Cell density of the placed layout by region
l8_density: l8_place
	$(PYTHON) scripts/region_density.py --def $(L8_PLACED)

# Clock tree, routing and GDS, then the repair rounds on the routed database
l8_final: $(L8_FILES)
	@$(L8_MAKE) final

l8_eco: $(L8_FILES)
	@$(L8_MAKE) eco

# Own checks of the routed layout
# Cell list, SLVT and hold buffers, floorplan, pins, memories and chains, and spare cells
# (check_layout), then the scan shift through every chain, plain, with either clock 3 ns late
# and failing with the lockup latch bypassed, and the four-state reset check on the netlist.
L8_SCAN_CHECK = scripts/check_scan.sh --design $(L8_SRC)/design.json --def $(L8_FINAL) --chains $(L8_CHAINS)

l8_checks: $(L8_FILES)
	@$(L8_MAKE) -o $(L8_GDS) check_layout
	$(L8_SCAN_CHECK)
	$(L8_SCAN_CHECK) --skew 3000
	$(L8_SCAN_CHECK) --skew -3000
	@if $(L8_SCAN_CHECK) --bypass-lockup --skew -3000 > $(L8_FLOW)/final/scan_bypass.log 2>&1; then \
	  echo "scan: the bypassed lockup latch was not caught"; exit 1; \
	elif grep -qE ', [1-9][0-9]* of [0-9]+ bits wrong' $(L8_FLOW)/final/scan_bypass.log; then \
	  echo "scan: bypassed lockup latch caught: $$(grep -m1 -E ', [1-9][0-9]* of [0-9]+ bits wrong' $(L8_FLOW)/final/scan_bypass.log)"; \
	else \
	  tail -5 $(L8_FLOW)/final/scan_bypass.log; echo "scan: the bypassed run failed for another reason"; exit 1; \
	fi
	scripts/check_reset_x.sh --design $(L8_SRC)/design.json --def $(L8_FINAL)

# Each rule of the cell and chain checks failing once on the routed layout, a chain listed one
# flop long, and the four-state reset check without resets and with an unknown input
l8_check_mutations: $(L8_FILES)
	@$(L8_MAKE) -o $(L8_GDS) check_layout_mutations
	@if $(L8_SCAN_CHECK) --wrong-length 3 > $(L8_FLOW)/final/scan_wrong_length.log 2>&1; then \
	  echo "scan: the wrong length of chain 3 was not caught"; exit 1; \
	else \
	  echo "scan: wrong length caught: $$(grep -m1 'chain 3:' $(L8_FLOW)/final/scan_wrong_length.log)"; \
	fi
	@for fault in no_reset x_input; do \
	  log=$(L8_FLOW)/final/reset_x_$$fault.log; \
	  if scripts/check_reset_x.sh --design $(L8_SRC)/design.json --def $(L8_FINAL) --fault $$fault > $$log 2>&1; then \
	    echo "reset_x: fault $$fault was not caught"; exit 1; \
	  else \
	    echo "reset_x: fault $$fault caught: $$(grep -m1 ' unknown in ' $$log)"; \
	  fi; \
	done

# Congestion of the tree stage's layout, routed again globally for the picture
L8_CTS_DEF := $(L8_FLOW)/cts/$(L8_TOP)_cts.def

runs/rake_slice_l8_congestion.png: $(L8_FLOW)/orfs/results/asap7/$(L8_TOP)/base/4_cts.odb flow/congestion_image.tcl
	@mkdir -p $(dir $(L8_CTS_DEF))
	LAYOUT_DB=$< LAYOUT_DEF=$(L8_CTS_DEF) $(PNR_RUN) flow/write_def.tcl > $(L8_FLOW)/cts/write_def.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(L8_CTS_DEF) IMAGE=$@ FLOW_HOME=$(FLOW_HOME) HEATMAP_CSV=$(L8_FLOW)/cts/congestion.csv \
	  MACRO_LEFS="$(foreach m,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef) $(L8_FLOW)/macros/fakeregfile_128x64.lef" \
	  openroad -no_init -gui -threads 1 flow/congestion_image.tcl > $(L8_FLOW)/cts/congestion_image.log 2>&1
	@sed -n '/GRT-0096/,/^Total/p' $(L8_FLOW)/cts/congestion_image.log | tail -1
	$(PYTHON) scripts/region_density.py --def $(L8_CTS_DEF) --heatmap $(L8_FLOW)/cts/congestion.csv

l8_congestion: runs/rake_slice_l8_congestion.png

# Worst paths of the routed layout by unit, on the flow's own extraction at 943 ps
l8_paths: $(L8_FILES)
	@$(L8_MAKE) timing_classes CLASS_STAGE=routed CLASS_SDC=$(FUNC_SDC) CLASS_MARGIN=60

# Supply feed points of the derivative's own bumps, from its final layout
l8_power_sources:
	@$(L8_MAKE) power_sources

# The first full pass: the layout to GDS with its repair rounds, the own checks and their
# faults, the congestion picture and the feed points
l8_layout:
	$(MAKE) --no-print-directory l8_final
	$(MAKE) --no-print-directory l8_eco
	$(MAKE) --no-print-directory l8_checks l8_check_mutations l8_congestion l8_power_sources

# Slack, electrical rules and clocks of the final layout
# The shared sign-off settings name the four-lane build's copy of the register file view,
# which is made from the platform's by the same rule, so it is made here too.
l8_quick: $(REGFILE_LEF)
	signoff run signoff/rake_slice_l8.toml --only slack,electrical,clocks --out build/signoff_l8_quick
