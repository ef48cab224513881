# Library check of both blocks' hand-off views

# The two blocks' views
# The derivative's file names follow its cell name, so release 1.6's views, which still name
# the cell rake_slice, are read with LIBRARY_L2_CELL=rake_slice.
LIBRARY_FOUR_DIR             ?= $(CURDIR)/build/handoff/eco2
LIBRARY_FOUR_CELL            ?= rake_slice
LIBRARY_FOUR_MODES           ?= func 1228_func scan_shift
LIBRARY_FOUR_VIEW_func       ?= rake_slice
LIBRARY_FOUR_VIEW_1228_func  ?= rake_slice_1228
LIBRARY_FOUR_VIEW_scan_shift ?= rake_slice_scan_shift
LIBRARY_L2_DIR               ?= $(CURDIR)/build/handoff/l2
LIBRARY_L2_CELL              ?= rake_slice_l2
LIBRARY_L2_MODES             ?= func scan_shift
LIBRARY_L2_VIEW_func         ?= rake_slice_l2
LIBRARY_L2_VIEW_scan_shift   ?= rake_slice_l2_scan_shift
LIBRARY_CORNERS              := ss ff
LIBRARY_WORK                 ?= $(CURDIR)/build/library

# Modes that both blocks have, each linked in a session per corner
# The four-lane 1.2288 GHz views are counted but paired with nothing, since the derivative
# has no mode of that grade and its functional views are timed at 1.06 GHz.
LIBRARY_PAIRED = $(filter $(LIBRARY_L2_MODES),$(LIBRARY_FOUR_MODES))

# Kit views that a library holding both blocks reads with them
LIBRARY_MEMORIES     = $(sort $(MACROS) $(L2_MACROS))
LIBRARY_MEMORY_LEFS  = $(foreach memory,$(LIBRARY_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
LIBRARY_KIT_LEFS     = $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                       $(LIBRARY_MEMORY_LEFS)
LIBRARY_MEMORY_LIBS  = $(foreach memory,$(LIBRARY_MEMORIES),$(LIB_DIR)/$(memory).lib)
LIBRARY_KIT_LIBS_ss  = $(CELL_LIBS) $(LIBRARY_MEMORY_LIBS)
LIBRARY_KIT_LIBS_ff  = $(FAST_CELL_LIBS) $(LIBRARY_MEMORY_LIBS)

# Files of one block: layout, netlist, abstract, parasitics and timing views
# $(1) is FOUR or L2, and $(2) the label of the block in the report.
library_lef   = $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).lef
library_lib   = $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_VIEW_$(2))_$(3).lib
library_views = --view $(2) lef $(call library_lef,$(1)) \
                --view $(2) v $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).v \
                --view $(2) def $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).def \
                $(foreach corner,$(LIBRARY_CORNERS),--view $(2) spef:$(corner) $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL)_$(corner).spef) \
                $(foreach mode,$(LIBRARY_$(1)_MODES),$(foreach corner,$(LIBRARY_CORNERS),\
                  --view $(2) lib:$(mode):$(corner) $(call library_lib,$(1),$(mode),$(corner))))

LIBRARY_SESSIONS = $(foreach mode,$(LIBRARY_PAIRED),$(foreach corner,$(LIBRARY_CORNERS),link_$(mode)_$(corner)))
LIBRARY_TOP      := library_top
LIBRARY_NETLIST   = $(LIBRARY_WORK)/$(LIBRARY_TOP).v

.PHONY: library_check library_check_faults

# Every stage runs, whatever the one before it found, and the summary judges them all. Each
# stage leaves its log and exit code in the work folder.
library_check:
	@rm -rf $(LIBRARY_WORK) && mkdir -p $(LIBRARY_WORK)
	@echo "library_check: $(LIBRARY_FOUR_CELL) from $(LIBRARY_FOUR_DIR), $(LIBRARY_L2_CELL) from $(LIBRARY_L2_DIR)"

# Count the definitions in the files
	@$(PYTHON) scripts/library_views.py --cell four-lane $(LIBRARY_FOUR_CELL) --cell derivative $(LIBRARY_L2_CELL) \
	  $(call library_views,FOUR,four-lane) $(call library_views,L2,derivative) \
	  --kit-lef $(LIBRARY_KIT_LEFS) $(foreach corner,$(LIBRARY_CORNERS),$(foreach lib,$(LIBRARY_KIT_LIBS_$(corner)),--kit-lib $(corner) $(lib))) \
	  --pair $(LIBRARY_PAIRED) > $(LIBRARY_WORK)/views.log 2>&1; echo $$? > $(LIBRARY_WORK)/views.rc
	@grep '^library_check:' $(LIBRARY_WORK)/views.log || true

# Write the netlist that holds one of each block
	@printf 'module $(LIBRARY_TOP) ();\n  $(LIBRARY_FOUR_CELL) four_lane ();\n  $(LIBRARY_L2_CELL) two_lane ();\nendmodule\n' \
	  > $(LIBRARY_NETLIST)

# Link each paired mode at each corner
	@$(foreach mode,$(LIBRARY_PAIRED),$(foreach corner,$(LIBRARY_CORNERS),\
	  echo "library_check: link session $(mode) $(corner)"; \
	  LINK_MODE=$(mode) LINK_CORNER=$(corner) LINK_TECH_LEF=$(TECH_LEF) LINK_KIT_LEFS="$(LIBRARY_KIT_LEFS)" \
	  LINK_KIT_LIBS="$(LIBRARY_KIT_LIBS_$(corner))" LINK_NETLIST=$(LIBRARY_NETLIST) LINK_TOP=$(LIBRARY_TOP) \
	  LINK_BLOCKS="four_lane $(LIBRARY_FOUR_CELL) $(call library_lef,FOUR) $(call library_lib,FOUR,$(mode),$(corner)) \
	    two_lane $(LIBRARY_L2_CELL) $(call library_lef,L2) $(call library_lib,L2,$(mode),$(corner))" \
	  openroad -exit -no_init -threads 4 flow/library/link.tcl > $(LIBRARY_WORK)/link_$(mode)_$(corner).log 2>&1; \
	  echo $$? > $(LIBRARY_WORK)/link_$(mode)_$(corner).rc; \
	  grep -E '^link:|link: FAIL|^\[ERROR' $(LIBRARY_WORK)/link_$(mode)_$(corner).log || true;))

# Compare the GDS files and merge them
	@$(PYTHON) scripts/library_gds.py --gds four-lane $(LIBRARY_FOUR_CELL) $(LIBRARY_FOUR_DIR)/$(LIBRARY_FOUR_CELL).gds \
	  --gds derivative $(LIBRARY_L2_CELL) $(LIBRARY_L2_DIR)/$(LIBRARY_L2_CELL).gds --memory-lef $(LIBRARY_MEMORY_LEFS) \
	  > $(LIBRARY_WORK)/gds.log 2>&1; echo $$? > $(LIBRARY_WORK)/gds.rc
	@grep '^library_check:' $(LIBRARY_WORK)/gds.log || true

	@$(PYTHON) scripts/library_summary.py --work $(LIBRARY_WORK) --stages views $(LIBRARY_SESSIONS) gds \
	  --unpaired $(filter-out $(LIBRARY_PAIRED),$(LIBRARY_FOUR_MODES) $(LIBRARY_L2_MODES))
