# Marigold-RAKE build

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/record.mk
include eco/eco1.mk

# Continuous integration: model, bench, coverage and mutants; ECO 1's lock, design and bench,
# with the patched model's self-tests and unit testbenches, on the patched copy; the flow through
# global placement with its checks and their mutations, equivalence of the placed netlist, and
# the early sign-off of the placed layout
.PHONY: ci model_check bench_extra

model_check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/schedule.py

# The sign-off command runs at most twelve bench runs, so the rest run here
BENCH_EXTRA := stall_mid_packet stall_drain

bench_extra:
	scripts/run_bench.sh $(BENCH_EXTRA)

ci: model_check bench_extra
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) eco1_src eco1_units
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff_ci_eco1
	$(MAKE) place
	$(MAKE) check_floorplan_mutations
	$(MAKE) equiv
	$(MAKE) signoff_early
