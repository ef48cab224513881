# Cells' power by unit
# Read from the last sign-off run's power report and the final DEF of the same layout.
SIGNOFF_DIR ?= $(CURDIR)/build/signoff/rake_slice

.PHONY: power_breakdown
power_breakdown:
	$(PYTHON) scripts/power_breakdown.py --report $(SIGNOFF_DIR)/report.json \
	  --instances $(SIGNOFF_DIR)/power/instances.tsv --def $(FINAL_DEF) --out $(FINAL_DIR)/power_breakdown.tsv
