# Marigold-RAKE build

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk

# Continuous integration: model, bench, coverage and mutants, the flow through global placement with its
# checks, equivalence of the placed netlist, and the early sign-off of the placed layout
.PHONY: ci model_check

model_check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/schedule.py

ci: model_check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) signoff_early
