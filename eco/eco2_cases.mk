# ECO 2 bench cases

# Both speed grades' sets, written again and compared with the committed ones, then checked
# for every event of the symmetric symbol rule
ECO2_CASES_DIR ?= tests/cases_eco2
ECO2_CASES_1228_DIR ?= tests/cases_eco2_1228
ECO2_CASES_CHECK := build/eco2_cases_check

.PHONY: eco2_cases_check

eco2_cases_check:
	@echo "eco2 cases: writing both sets into $(ECO2_CASES_CHECK)"
	rm -rf $(ECO2_CASES_CHECK)
	mkdir -p $(ECO2_CASES_CHECK)
	$(PYTHON) model/gen_cases.py --eco2 --out $(ECO2_CASES_CHECK)/cases_eco2 > $(ECO2_CASES_CHECK)/cases_eco2.log
	$(PYTHON) model/gen_cases.py --eco2 --core-ns $(FAST_CORE_NS) --out $(ECO2_CASES_CHECK)/cases_eco2_1228 \
	  > $(ECO2_CASES_CHECK)/cases_eco2_1228.log
	diff -r -x README.rst $(ECO2_CASES_DIR) $(ECO2_CASES_CHECK)/cases_eco2
	diff -r -x README.rst $(ECO2_CASES_1228_DIR) $(ECO2_CASES_CHECK)/cases_eco2_1228
	$(PYTHON) model/eco2_events.py $(ECO2_CASES_DIR) $(ECO2_CASES_1228_DIR)
	@echo "eco2 cases: $(ECO2_CASES_DIR) and $(ECO2_CASES_1228_DIR) are current and reach every event"
