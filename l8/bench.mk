# rake_slice_l8: design file, cases and bench runs of the derivative

L8_DESIGN      := build/l8/design.json
L8_CASES_DIR   ?= tests/cases_l8
L8_CASES_CHECK := build/l8_cases_check

# Runs of the sign-off command's bench, at most twelve
L8_BENCH_RUNS := workload full_load reset_core reset_smp packet_phases bad_packets sym_stall delay_window \
                 test_mode overrun stream_rounds report_order

.PHONY: l8_design l8_cases_check l8_bench_extra l8_own_sources

# Design file: the eight-lane sources under the derivative's top, the copied testbench and the
# derivative's cases, paths from the project's root
$(L8_DESIGN): $(L8_SRC)/copy.done design.json scripts/design_json.py
	$(PYTHON) scripts/design_json.py --source design.json --rtl build/l8/src/rtl --top $(L8_TOP) --bench-copies build/l8/src \
	  --cases $(L8_CASES_DIR) --runs $(L8_BENCH_RUNS) --out $@

l8_design: $(L8_DESIGN)

# Cases written again and compared with the committed set, then checked for every event of
# the symmetric symbol rule at one pass a user
l8_cases_check:
	@echo "l8 cases: writing the set into $(L8_CASES_CHECK)"
	rm -rf $(L8_CASES_CHECK)
	mkdir -p $(L8_CASES_CHECK)
	$(PYTHON) model/gen_cases.py --lanes 8 --out $(L8_CASES_CHECK)/cases_l8 > $(L8_CASES_CHECK)/cases_l8.log
	diff -r -x README.rst $(L8_CASES_DIR) $(L8_CASES_CHECK)/cases_l8
	$(PYTHON) model/eco2_events.py $(L8_CASES_DIR)
	@echo "l8 cases: $(L8_CASES_DIR) is current and reaches every event"

# The sign-off command runs at most twelve bench runs, so the rest run here
L8_BENCH_EXTRA := smoke stall_mid_packet stall_drain stall_claim frame_markers first_round_setups \
                  first_round_smp_later first_round_reset_smp first_round_reset_core

l8_bench_extra: $(L8_DESIGN)
	scripts/run_bench.sh --design $(L8_DESIGN) $(L8_BENCH_EXTRA)

# Latency and four-state reset checks on the derivative's sources
# The reset check takes its testbench and memory models from beside the copied design file.
l8_own_sources: $(L8_DESIGN)
	scripts/check_latency.sh --design $(L8_DESIGN)
	scripts/check_reset_x.sh --design $(L8_SRC)/design.json
