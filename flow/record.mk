# rake_slice timing record
# The routed layout is timed with the parasitics of the last sign-off run, one corner a session,
# and its worst slacks must equal that run's. Neither the layout nor the sign-off run is rebuilt
# here: make signoff builds both.

RECORD_DIR       := $(FINAL_DIR)/record
RECORD_DB        := $(ORFS_RESULTS)/6_final.odb
RECORD_SIGNOFF   ?= $(CURDIR)/build/signoff/rake_slice
RECORD_SPEF_DIR  ?= $(RECORD_SIGNOFF)/parasitics
RECORD_CORNERS   := SS FF
RECORD_LIBS_SS    = $(CORNER_LIBS_slow)
RECORD_LIBS_FF    = $(CORNER_LIBS_fast)
RECORD_PATHS_SS  := setup
RECORD_PATHS_FF  := hold

# A worst slack may differ from sign-off's by this much (ps)
RECORD_TOLERANCE ?= 0.5

.PHONY: timing_record

# Timing alone needs no more threads than this, whatever count the layout was built with.
timing_record: NUM_CORES = 4

timing_record:
	@test -f $(RECORD_DB) -a -f $(FINAL_DEF) || { echo "record: no routed layout in $(ORFS_RESULTS); make signoff builds it"; exit 1; }
	@mkdir -p $(RECORD_DIR)
	@rm -f $(RECORD_DIR)/summary.tsv $(foreach corner,$(RECORD_CORNERS),$(RECORD_DIR)/$(corner).tsv)
	@$(foreach corner,$(RECORD_CORNERS),RECORD_CORNER=$(corner) RECORD_LIBS="$(RECORD_LIBS_$(corner))" \
	  RECORD_SPEF=$(RECORD_SPEF_DIR)/$(corner).spef RECORD_REPORT=$(RECORD_SIGNOFF)/report.json \
	  RECORD_PATHS=$(RECORD_PATHS_$(corner)) RECORD_TOLERANCE=$(RECORD_TOLERANCE) RECORD_DIR=$(RECORD_DIR) \
	  LAYOUT_DB=$(RECORD_DB) LAYOUT_SDC=$(FUNC_SDC) \
	  $(PNR_RUN) scripts/timing_record.tcl > $(RECORD_DIR)/$(corner).log 2>&1 \
	  || { grep "^record:" $(RECORD_DIR)/$(corner).log || tail -20 $(RECORD_DIR)/$(corner).log; exit 1; }; \
	grep "^record:" $(RECORD_DIR)/$(corner).log;)
	@{ printf 'item\tcorner\tfigure\tvalue\n'; cat $(foreach corner,$(RECORD_CORNERS),$(RECORD_DIR)/$(corner).tsv); } \
	  > $(RECORD_DIR)/summary.tsv
	@echo "record: figures in $(RECORD_DIR)/summary.tsv, paths and clocks in $(RECORD_DIR)/SS.txt and FF.txt"
