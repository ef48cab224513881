# Marigold-RAKE build

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/record.mk
include flow/power.mk

# Continuous integration: model, unit testbenches, bench, coverage and mutants; the flow through
# global placement with its checks and their mutations, equivalence of the placed netlist, and
# the early sign-off of the placed layout
.PHONY: ci model_check bench_extra units

model_check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/schedule.py

# The sign-off command runs at most twelve bench runs, so the rest run here
BENCH_EXTRA := stall_mid_packet stall_drain

bench_extra:
	scripts/run_bench.sh $(BENCH_EXTRA)

# Unit testbenches of the control, search and lane units, the tree's among them
units:
	tb/unit/run_control_units.sh
	tb/unit/run_search_units.sh
	tb/unit/run_lane_units.sh

ci: model_check units bench_extra
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) place
	$(MAKE) check_floorplan_mutations
	$(MAKE) equiv
	$(MAKE) signoff_early
