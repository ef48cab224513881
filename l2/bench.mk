# rake_slice_l2: design file, cases and bench runs of the derivative

L2_DESIGN      := build/l2/design.json
L2_CASES_DIR   ?= tests/cases_l2
L2_CASES_CHECK := build/l2_cases_check
L2_NETLIST     ?= $(L2_DIR)/flow/synth/$(L2_TOP).v

.PHONY: l2_design l2_cases_check l2_bench_extra l2_own_sources l2_design_check

# Design file: the two-lane sources under the derivative's top, the copied testbench and the
# derivative's cases, paths from the project's root
$(L2_DESIGN): $(L2_SRC)/copy.done design.json scripts/design_json.py
	$(PYTHON) scripts/design_json.py --source design.json --rtl build/l2/src/rtl --top $(L2_TOP) --bench-copies build/l2/src \
	  --cases $(L2_CASES_DIR) --out $@

l2_design: $(L2_DESIGN)

# Cases written again and compared with the committed set, then checked for every event of
# the symmetric symbol rule at four passes a user
l2_cases_check:
	@echo "l2 cases: writing the set into $(L2_CASES_CHECK)"
	rm -rf $(L2_CASES_CHECK)
	mkdir -p $(L2_CASES_CHECK)
	$(PYTHON) model/gen_cases.py --lanes 2 --out $(L2_CASES_CHECK)/cases_l2 > $(L2_CASES_CHECK)/cases_l2.log
	diff -r -x README.rst $(L2_CASES_DIR) $(L2_CASES_CHECK)/cases_l2
	$(PYTHON) model/eco2_events.py $(L2_CASES_DIR)
	@echo "l2 cases: $(L2_CASES_DIR) is current and reaches every event"

# The sign-off command runs at most twelve bench runs, so the rest run here
L2_BENCH_EXTRA := stall_mid_packet stall_drain stall_claim frame_markers first_round_setups first_round_smp_later \
                  first_round_reset_smp first_round_reset_core

l2_bench_extra: $(L2_DESIGN)
	scripts/run_bench.sh --design $(L2_DESIGN) $(L2_BENCH_EXTRA)

# Latency and four-state reset checks on the derivative's sources
# The reset check takes its testbench and memory models from beside the copied design file.
l2_own_sources: $(L2_DESIGN)
	scripts/check_latency.sh --design $(L2_DESIGN)
	scripts/check_reset_x.sh --design $(L2_SRC)/design.json

# Two lanes and the eight memories, in the elaborated sources and in the synthesized netlist
# (L2_NETLIST, by default the derivative's own synthesis)
l2_design_check: $(L2_DESIGN)
	$(PYTHON) scripts/check_derivative.py --design $(L2_DESIGN) --netlist $(L2_NETLIST)

# The four-lane sources on the derivative's cases, under the
# sign-off command's bench alone. The configuration is a copy of the derivative's that reads
# this design file. The cases are written for two lanes, so failing runs are the expected
# outcome, and the target fails with the command.
L2_FOUR_LANE        := build/l2/four_lane
L2_FOUR_LANE_DESIGN := $(L2_FOUR_LANE)/design.json
L2_FOUR_LANE_CONFIG := $(L2_FOUR_LANE)/rake_slice_l2_four_lane.toml

.PHONY: l2_four_lane_bench

$(L2_FOUR_LANE_DESIGN): design.json scripts/design_json.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/design_json.py --source design.json --rtl rtl --cases $(L2_CASES_DIR) --out $@

$(L2_FOUR_LANE_CONFIG): signoff/rake_slice_l2.toml
	@mkdir -p $(dir $@)
	sed 's#^design = .*#design = "$(L2_FOUR_LANE_DESIGN)"#' $< > $@
	@grep -q '^design = "$(L2_FOUR_LANE_DESIGN)"$$' $@ || { echo "l2: no design line in $<"; exit 1; }

l2_four_lane_bench: $(L2_FOUR_LANE_DESIGN) $(L2_FOUR_LANE_CONFIG)
	signoff run $(L2_FOUR_LANE_CONFIG) --only bench -j $(NUM_CORES) --out build/signoff_l2_four_lane
