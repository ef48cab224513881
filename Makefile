# Marigold-RAKE build

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/record.mk
include flow/power.mk
include l2/l2.mk
include l8/l8.mk
include flow/library.mk

# Continuous integration, in three chains side by side
# The four-lane block: model, unit testbenches, and the bench, coverage and mutants of both
# speed grades; the flow through global placement with its checks and their mutations,
# equivalence of the placed netlist, and the early sign-off of the placed layout at both grades.
# The two-lane derivative: its cases checked against the generator and its bench runs beyond
# the sign-off command's twelve, its placement with its checks and their mutations, its
# structure check on the sources and the synthesized netlist, and the bench, coverage and
# mutants of its sources.
# The eight-lane derivative: its cases checked against the generator and its bench runs beyond
# the twelve, its unit tests, its placement with its checks and their mutations and the early
# sign-off of that placement, its structure check on the sources and the netlist with the
# check's fault, its testbench copies, and the bench, coverage and mutants of its sources.
# The two-lane derivative places first, while the four-lane chain simulates, and the eight-lane
# chain simulates before it places.
.PHONY: ci ci_four_lane ci_l2 ci_l8 model_check cases_check bench_extra units speed_grade_check

model_check: cases_check
	$(PYTHON) model/test_model.py
	$(PYTHON) model/schedule.py

# Bench cases of both speed grades, written again and compared with the committed sets, then
# checked for every event of the symmetric symbol rule
FAST_DESIGN := designs/rake_slice_1228.json
FAST_CORE_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(FAST_DESIGN)"))["clocks"][0]["period_ns"])')
CASES_DIR ?= tests/cases
CASES_1228_DIR ?= tests/cases_1228
CASES_CHECK := build/cases_check

cases_check:
	@echo "cases: writing both sets into $(CASES_CHECK)"
	rm -rf $(CASES_CHECK)
	mkdir -p $(CASES_CHECK)
	$(PYTHON) model/gen_cases.py --out $(CASES_CHECK)/cases > $(CASES_CHECK)/cases.log
	$(PYTHON) model/gen_cases.py --core-ns $(FAST_CORE_NS) --out $(CASES_CHECK)/cases_1228 > $(CASES_CHECK)/cases_1228.log
	diff -r -x README.rst -x '*.sdc' $(CASES_DIR) $(CASES_CHECK)/cases
	diff -r -x README.rst $(CASES_1228_DIR) $(CASES_CHECK)/cases_1228
	$(PYTHON) model/eco2_events.py $(CASES_DIR) $(CASES_1228_DIR)
	@echo "cases: $(CASES_DIR) and $(CASES_1228_DIR) are current and reach every event"

# The sign-off command runs at most twelve bench runs, so the rest run here, at both grades
BENCH_EXTRA := stall_mid_packet stall_drain frame_markers first_round_setups first_round_smp_later \
               first_round_reset_smp first_round_reset_core

bench_extra:
	scripts/run_bench.sh $(BENCH_EXTRA)
	scripts/run_bench.sh --period $(FAST_CORE_NS) --cases $(CASES_1228_DIR) $(BENCH_EXTRA)

# Unit testbenches of the control, search and lane units, the tree's among them
units:
	tb/unit/run_control_units.sh
	tb/unit/run_search_units.sh
	tb/unit/run_lane_units.sh

# The fast grade's design file and SDC, written from the 1.06 GHz ones
speed_grade_check:
	$(PYTHON) scripts/speed_grade.py --check

# The chains run as three plain makes, not under make -j, since the flow's inner make would
# then run its own steps side by side. Each derivative's chain writes its log, which is printed
# when all three have ended.
CI_L2_LOG := build/ci_l2.log
CI_L8_LOG := build/ci_l8.log

ci:
	@mkdir -p $(dir $(CI_L2_LOG))
	@$(MAKE) --no-print-directory ci_l2 > $(CI_L2_LOG) 2>&1 & l2=$$!; \
	  $(MAKE) --no-print-directory ci_l8 > $(CI_L8_LOG) 2>&1 & l8=$$!; \
	  $(MAKE) --no-print-directory ci_four_lane; four=$$?; \
	  wait $$l2; two=$$?; wait $$l8; eight=$$?; \
	  echo "ci: the two-lane derivative's chain, from $(CI_L2_LOG):"; cat $(CI_L2_LOG); \
	  echo "ci: the eight-lane derivative's chain, from $(CI_L8_LOG):"; cat $(CI_L8_LOG); \
	  if [ $$four -ne 0 -o $$two -ne 0 -o $$eight -ne 0 ]; then \
	    echo "ci: FAIL, four-lane chain exit $$four, two-lane chain exit $$two, eight-lane chain exit $$eight"; exit 1; \
	  fi; \
	  echo "ci: all three chains passed"

ci_four_lane:
	$(MAKE) speed_grade_check model_check units bench_extra
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	signoff run $(SIGNOFF_FAST_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci_1228
	$(MAKE) place
	$(MAKE) check_spares check_spares_mutations
	$(MAKE) check_floorplan_mutations
	$(MAKE) equiv
	$(MAKE) signoff_early

ci_l2:
	$(MAKE) l2_cases_check l2_bench_extra l2_bench_copies_fault
	$(MAKE) l2_place_checks
	$(MAKE) l2_design_check
	signoff run $(L2_CONFIG_TOML) --only lock,design,bench,coverage,mutants --out build/signoff_ci_l2

ci_l8:
	$(MAKE) l8_cases_check l8_bench_extra l8_bench_copies_fault
	tb/unit/run_l8_units.sh
	signoff run $(L8_CONFIG_TOML) --only lock,design,bench,coverage,mutants --out build/signoff_ci_l8
	$(MAKE) l8_place_checks $(REGFILE_LEF)
	signoff run $(L8_CONFIG_TOML) --early $(L8_PLACED)
	$(MAKE) l8_design_check l8_design_check_fault
