# Library check of both blocks' hand-off views

# The two blocks' views
# The derivative's file names follow its cell name, so release 1.6's views, which still name
# the cell rake_slice, are read with LIBRARY_L2_CELL=rake_slice.
LIBRARY_FOUR_DIR             ?= $(CURDIR)/build/handoff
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
# library_views takes FOUR or L2 and the block's label in the report.
library_lef   = $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).lef
library_lib   = $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_VIEW_$(2))_$(3).lib
library_views = --view $(2) lef $(call library_lef,$(1)) \
                --view $(2) v $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).v \
                --view $(2) def $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).def \
                $(foreach corner,$(LIBRARY_CORNERS),\
                  --view $(2) spef:$(corner) $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL)_$(corner).spef) \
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
	  --kit-lef $(LIBRARY_KIT_LEFS) \
	  $(foreach corner,$(LIBRARY_CORNERS),$(foreach lib,$(LIBRARY_KIT_LIBS_$(corner)),--kit-lib $(corner) $(lib))) \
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

# Faults, each planted into a copy of the derivative's views
# The copy links every file of the derivative's folder but the one that takes the fault. The
# check must fail on each copy with the fault's own message, which the check of the views as
# they stand must not give. The planted via is one of the technology's, which both GDS files
# define; the derivative's own vias carry its name.
LIBRARY_FAULT_DIR := $(CURDIR)/build/library_faults
LIBRARY_FAULT_VIA ?= VIA_VIA23
LIBRARY_FAULT_PIN ?= smp_tvalid
LIBRARY_PLANT      = $(PYTHON) scripts/library_fault.py plant --source $(LIBRARY_L2_DIR) --old $(LIBRARY_FOUR_CELL) \
                     --new $(LIBRARY_L2_CELL) --kind $(1) --view $(2)
LIBRARY_BOTH       = FAIL views: $(LIBRARY_FOUR_CELL) is defined in the views of both blocks: .* the derivative block's

# Plant one fault and require its message
# $(1) names the fault, $(2) is the command that writes the copy into the folder given after
# it, and $(3) the message expected.
define library_fault
	@echo "library_check_faults: $(1)"
	@rm -rf $(LIBRARY_FAULT_DIR)/$(1) && mkdir -p $(LIBRARY_FAULT_DIR)/$(1)
	@$(2) $(LIBRARY_FAULT_DIR)/$(1)/views > $(LIBRARY_FAULT_DIR)/$(1)/plant.log 2>&1 \
	  || { cat $(LIBRARY_FAULT_DIR)/$(1)/plant.log; echo "library_check_faults: $(1) could not be planted"; exit 1; }
	@! grep -qE "$(strip $(3))" $(LIBRARY_FAULT_DIR)/clean.log \
	  || { echo "library_check_faults: the views as they stand already give the message of $(1)"; exit 1; }
	@if $(MAKE) --no-print-directory library_check LIBRARY_L2_DIR=$(LIBRARY_FAULT_DIR)/$(1)/views \
	    LIBRARY_WORK=$(LIBRARY_FAULT_DIR)/$(1)/work > $(LIBRARY_FAULT_DIR)/$(1)/check.log 2>&1; then \
	  echo "library_check_faults: $(1) was not caught"; exit 1; \
	elif grep -qE "$(strip $(3))" $(LIBRARY_FAULT_DIR)/$(1)/check.log; then \
	  echo "library_check_faults: $(1) caught:"; grep -E "$(strip $(3))" $(LIBRARY_FAULT_DIR)/$(1)/check.log | sed 's/^/  /'; \
	else \
	  tail -20 $(LIBRARY_FAULT_DIR)/$(1)/check.log; echo "library_check_faults: $(1) failed for another reason"; exit 1; \
	fi
endef

library_check_faults:
	@rm -rf $(LIBRARY_FAULT_DIR) && mkdir -p $(LIBRARY_FAULT_DIR)
	@$(MAKE) --no-print-directory library_check LIBRARY_WORK=$(LIBRARY_FAULT_DIR)/clean/work \
	  > $(LIBRARY_FAULT_DIR)/clean.log 2>&1; \
	  echo "library_check_faults: the views as they stand: $$(grep -E '^library_check: (PASS|FAIL, )' $(LIBRARY_FAULT_DIR)/clean.log)"
	$(call library_fault,shared_name,$(PYTHON) scripts/library_fault.py rename --source $(LIBRARY_L2_DIR) \
	  --old $(LIBRARY_L2_CELL) --new $(LIBRARY_FOUR_CELL) --out,\
	  FAIL views: $(LIBRARY_FOUR_CELL) is defined in the views of both blocks)
	$(call library_fault,lef,$(call LIBRARY_PLANT,lef,$(LIBRARY_L2_CELL).lef) --other $(call library_lef,FOUR) --out,\
	  $(LIBRARY_BOTH) $(LIBRARY_L2_CELL).lef)
	$(call library_fault,liberty,$(call LIBRARY_PLANT,liberty,$(LIBRARY_L2_VIEW_scan_shift)_ss.lib) --out,\
	  $(LIBRARY_BOTH) $(LIBRARY_L2_VIEW_scan_shift)_ss.lib)
	$(call library_fault,netlist,$(call LIBRARY_PLANT,netlist,$(LIBRARY_L2_CELL).v) --out,$(LIBRARY_BOTH) $(LIBRARY_L2_CELL).v)
	$(call library_fault,spef,$(call LIBRARY_PLANT,spef,$(LIBRARY_L2_CELL)_ff.spef) --out,\
	  $(LIBRARY_BOTH) $(LIBRARY_L2_CELL)_ff.spef)
	$(call library_fault,gds,$(call LIBRARY_PLANT,gds,$(LIBRARY_L2_CELL).gds) --via $(LIBRARY_FAULT_VIA) --out,\
	  FAIL gds: $(LIBRARY_FAULT_VIA) differs between the four-lane and the derivative GDS)
	$(call library_fault,link,$(call LIBRARY_PLANT,link,$(LIBRARY_L2_CELL).lef) --out,\
	  FAIL link_func_ss: the session failed with exit code 1: .*two_lane)
	$(call library_fault,link_pin,$(call LIBRARY_PLANT,pin,$(LIBRARY_L2_VIEW_func)_ff.lib) --pin $(LIBRARY_FAULT_PIN) --out,\
	  FAIL link_func_ff: func ff instance two_lane has .* $(LIBRARY_FAULT_PIN) only in the LEF)
	@echo "library_check_faults: every fault caught"
