# Library check of the blocks' hand-off views

# The blocks' views
# Each block's file names follow its cell name, so release 1.6's views, which still name the
# two-lane cell rake_slice, are read with LIBRARY_L2_CELL=rake_slice. Views made before the
# eight-lane derivative had any are read with LIBRARY_BLOCKS="FOUR L2".
LIBRARY_BLOCKS               ?= FOUR L2 L8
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
LIBRARY_L8_DIR               ?= $(CURDIR)/build/handoff/l8
LIBRARY_L8_CELL              ?= rake_slice_l8
LIBRARY_L8_MODES             ?= func scan_shift
LIBRARY_L8_VIEW_func         ?= rake_slice_l8
LIBRARY_L8_VIEW_scan_shift   ?= rake_slice_l8_scan_shift
LIBRARY_CORNERS              := ss ff
LIBRARY_WORK                 ?= $(CURDIR)/build/library

# Labels in the report and instance names in the link sessions
LIBRARY_FOUR_LABEL    := four-lane
LIBRARY_FOUR_INSTANCE := four_lane
LIBRARY_L2_LABEL      := two-lane
LIBRARY_L2_INSTANCE   := two_lane
LIBRARY_L8_LABEL      := eight-lane
LIBRARY_L8_INSTANCE   := eight_lane

# Modes that two blocks or more have, each linked in a session per corner
# A session links every block that has the mode. The four-lane 1.2288 GHz views are counted
# and paired with nothing, since the derivatives have no mode of that grade and their
# functional views are timed at 1.06 GHz.
LIBRARY_MODES    = $(sort $(foreach block,$(LIBRARY_BLOCKS),$(LIBRARY_$(block)_MODES)))
library_holders  = $(foreach block,$(LIBRARY_BLOCKS),$(if $(filter $(1),$(LIBRARY_$(block)_MODES)),$(block)))
LIBRARY_PAIRED   = $(foreach mode,$(LIBRARY_MODES),$(if $(word 2,$(call library_holders,$(mode))),$(mode)))
LIBRARY_UNPAIRED = $(filter-out $(LIBRARY_PAIRED),$(LIBRARY_MODES))

# Kit views that a library holding the blocks reads with them
LIBRARY_MEMORIES     = $(sort $(MACROS) $(L2_MACROS) $(L8_MACROS))
LIBRARY_MEMORY_LEFS  = $(foreach memory,$(LIBRARY_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
LIBRARY_KIT_LEFS     = $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                       $(LIBRARY_MEMORY_LEFS)
LIBRARY_MEMORY_LIBS  = $(foreach memory,$(LIBRARY_MEMORIES),$(LIB_DIR)/$(memory).lib)
LIBRARY_KIT_LIBS_ss  = $(CELL_LIBS) $(LIBRARY_MEMORY_LIBS)
LIBRARY_KIT_LIBS_ff  = $(FAST_CELL_LIBS) $(LIBRARY_MEMORY_LIBS)

# Files of one block: layout, netlist, abstract, parasitics and timing views
# Each takes the block's key (FOUR, L2 or L8).
library_lef   = $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).lef
library_lib   = $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_VIEW_$(2))_$(3).lib
library_views = --cell $(LIBRARY_$(1)_LABEL) $(LIBRARY_$(1)_CELL) \
                --view $(LIBRARY_$(1)_LABEL) lef $(call library_lef,$(1)) \
                --view $(LIBRARY_$(1)_LABEL) v $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).v \
                --view $(LIBRARY_$(1)_LABEL) def $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL).def \
                $(foreach corner,$(LIBRARY_CORNERS),\
                  --view $(LIBRARY_$(1)_LABEL) spef:$(corner) $(LIBRARY_$(1)_DIR)/$(LIBRARY_$(1)_CELL)_$(corner).spef) \
                $(foreach mode,$(LIBRARY_$(1)_MODES),$(foreach corner,$(LIBRARY_CORNERS),\
                  --view $(LIBRARY_$(1)_LABEL) lib:$(mode):$(corner) $(call library_lib,$(1),$(mode),$(corner))))

# Blocks of one session: instance, cell, abstract and timing view of each
library_link  = $(foreach block,$(call library_holders,$(1)),$(LIBRARY_$(block)_INSTANCE) $(LIBRARY_$(block)_CELL) \
                  $(call library_lef,$(block)) $(call library_lib,$(block),$(1),$(2)))

LIBRARY_SESSIONS = $(foreach mode,$(LIBRARY_PAIRED),$(foreach corner,$(LIBRARY_CORNERS),link_$(mode)_$(corner)))
LIBRARY_TOP      := library_top

.PHONY: library_check library_check_faults

# Every stage runs, whatever the one before it found, and the summary judges them all. Each
# stage leaves its log and exit code in the work folder.
library_check:
	@rm -rf $(LIBRARY_WORK) && mkdir -p $(LIBRARY_WORK)
	@$(foreach block,$(LIBRARY_BLOCKS),echo "library_check: $(LIBRARY_$(block)_CELL) from $(LIBRARY_$(block)_DIR)";)

# Count the definitions in the files
	@$(PYTHON) scripts/library_views.py $(foreach block,$(LIBRARY_BLOCKS),$(call library_views,$(block))) \
	  --kit-lef $(LIBRARY_KIT_LEFS) \
	  $(foreach corner,$(LIBRARY_CORNERS),$(foreach lib,$(LIBRARY_KIT_LIBS_$(corner)),--kit-lib $(corner) $(lib))) \
	  --pair $(LIBRARY_PAIRED) > $(LIBRARY_WORK)/views.log 2>&1; echo $$? > $(LIBRARY_WORK)/views.rc
	@grep '^library_check:' $(LIBRARY_WORK)/views.log || true

# Write one netlist a paired mode, with an instance of each block that has the mode
	@$(foreach mode,$(LIBRARY_PAIRED),\
	  { echo 'module $(LIBRARY_TOP) ();'; \
	    printf '  %s %s ();\n' $(foreach block,$(call library_holders,$(mode)),$(LIBRARY_$(block)_CELL) $(LIBRARY_$(block)_INSTANCE)); \
	    echo 'endmodule'; } > $(LIBRARY_WORK)/$(LIBRARY_TOP)_$(mode).v;)

# Link each paired mode at each corner
	@$(foreach mode,$(LIBRARY_PAIRED),$(foreach corner,$(LIBRARY_CORNERS),\
	  echo "library_check: link session $(mode) $(corner)"; \
	  LINK_MODE=$(mode) LINK_CORNER=$(corner) LINK_TECH_LEF=$(TECH_LEF) LINK_KIT_LEFS="$(LIBRARY_KIT_LEFS)" \
	  LINK_KIT_LIBS="$(LIBRARY_KIT_LIBS_$(corner))" LINK_NETLIST=$(LIBRARY_WORK)/$(LIBRARY_TOP)_$(mode).v LINK_TOP=$(LIBRARY_TOP) \
	  LINK_BLOCKS="$(strip $(call library_link,$(mode),$(corner)))" \
	  openroad -exit -no_init -threads 4 flow/library/link.tcl > $(LIBRARY_WORK)/link_$(mode)_$(corner).log 2>&1; \
	  echo $$? > $(LIBRARY_WORK)/link_$(mode)_$(corner).rc; \
	  grep -E '^link:|link: FAIL|^\[ERROR' $(LIBRARY_WORK)/link_$(mode)_$(corner).log || true;))

# Compare the GDS files and merge them
	@$(PYTHON) scripts/library_gds.py \
	  $(foreach block,$(LIBRARY_BLOCKS),--gds $(LIBRARY_$(block)_LABEL) $(LIBRARY_$(block)_CELL) $(LIBRARY_$(block)_DIR)/$(LIBRARY_$(block)_CELL).gds) \
	  --memory-lef $(LIBRARY_MEMORY_LEFS) > $(LIBRARY_WORK)/gds.log 2>&1; echo $$? > $(LIBRARY_WORK)/gds.rc
	@grep '^library_check:' $(LIBRARY_WORK)/gds.log || true

	@$(PYTHON) scripts/library_summary.py --work $(LIBRARY_WORK) --stages views $(LIBRARY_SESSIONS) gds \
	  --unpaired $(LIBRARY_UNPAIRED)

# Faults, each planted into a copy of one derivative's views
# The copy links every file of the block's folder but the one that takes the fault. The check
# must fail on each copy with the fault's own message, which the check of the views as they
# stand must not give. The planted via is one of the technology's, which every GDS file
# defines. The derivatives' own vias carry their cell names.
LIBRARY_FAULT_DIR := $(CURDIR)/build/library_faults
LIBRARY_FAULT_VIA ?= VIA_VIA23
LIBRARY_FAULT_PIN ?= smp_tvalid

# Plant a fault of kind $(3) into view $(4) of block $(1), naming the other block's cell $(2)
library_plant = $(PYTHON) scripts/library_fault.py plant --source $(LIBRARY_$(1)_DIR) --old $(2) \
                --new $(LIBRARY_$(1)_CELL) --kind $(3) --view $(4)

# Message of a cell of block $(1) defined in a view $(3) of block $(2)
library_twice = FAIL views: $(LIBRARY_$(1)_CELL) is defined in the views of two blocks: .* the $(LIBRARY_$(2)_LABEL) block's $(3)

# Plant one fault and require its message
# $(1) names the fault, $(2) is the command that writes the copy into the folder given after
# it, $(3) the message expected and $(4) the block whose folder the copy replaces.
define library_fault
	@echo "library_check_faults: $(1)"
	@rm -rf $(LIBRARY_FAULT_DIR)/$(1) && mkdir -p $(LIBRARY_FAULT_DIR)/$(1)
	@$(2) $(LIBRARY_FAULT_DIR)/$(1)/views > $(LIBRARY_FAULT_DIR)/$(1)/plant.log 2>&1 \
	  || { cat $(LIBRARY_FAULT_DIR)/$(1)/plant.log; echo "library_check_faults: $(1) could not be planted"; exit 1; }
	@! grep -qE "$(strip $(3))" $(LIBRARY_FAULT_DIR)/clean.log \
	  || { echo "library_check_faults: the views as they stand already give the message of $(1)"; exit 1; }
	@if $(MAKE) --no-print-directory library_check LIBRARY_$(strip $(4))_DIR=$(LIBRARY_FAULT_DIR)/$(1)/views \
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

# Faults in the two-lane views
	$(call library_fault,shared_name,$(PYTHON) scripts/library_fault.py rename --source $(LIBRARY_L2_DIR) \
	  --old $(LIBRARY_L2_CELL) --new $(LIBRARY_FOUR_CELL) --out,\
	  FAIL views: $(LIBRARY_FOUR_CELL) is defined in the views of two blocks,L2)
	$(call library_fault,lef,$(call library_plant,L2,$(LIBRARY_FOUR_CELL),lef,$(LIBRARY_L2_CELL).lef) \
	  --other $(call library_lef,FOUR) --out,$(call library_twice,FOUR,L2,$(LIBRARY_L2_CELL).lef),L2)
	$(call library_fault,liberty,$(call library_plant,L2,$(LIBRARY_FOUR_CELL),liberty,$(LIBRARY_L2_VIEW_scan_shift)_ss.lib) \
	  --out,$(call library_twice,FOUR,L2,$(LIBRARY_L2_VIEW_scan_shift)_ss.lib),L2)
	$(call library_fault,netlist,$(call library_plant,L2,$(LIBRARY_FOUR_CELL),netlist,$(LIBRARY_L2_CELL).v) --out,\
	  $(call library_twice,FOUR,L2,$(LIBRARY_L2_CELL).v),L2)
	$(call library_fault,spef,$(call library_plant,L2,$(LIBRARY_FOUR_CELL),spef,$(LIBRARY_L2_CELL)_ff.spef) --out,\
	  $(call library_twice,FOUR,L2,$(LIBRARY_L2_CELL)_ff.spef),L2)
	$(call library_fault,gds,$(call library_plant,L2,$(LIBRARY_FOUR_CELL),gds,$(LIBRARY_L2_CELL).gds) \
	  --via $(LIBRARY_FAULT_VIA) --out,FAIL gds: $(LIBRARY_FAULT_VIA) differs between the four-lane and the two-lane GDS,L2)
	$(call library_fault,link,$(call library_plant,L2,$(LIBRARY_FOUR_CELL),link,$(LIBRARY_L2_CELL).lef) --out,\
	  FAIL link_func_ss: the session failed with exit code 1: .*two_lane,L2)
	$(call library_fault,link_pin,$(call library_plant,L2,$(LIBRARY_FOUR_CELL),pin,$(LIBRARY_L2_VIEW_func)_ff.lib) \
	  --pin $(LIBRARY_FAULT_PIN) --out,\
	  FAIL link_func_ff: func ff instance two_lane has .* $(LIBRARY_FAULT_PIN) only in the LEF,L2)

# Faults in the eight-lane views
# The two-lane cell in the eight-lane abstract is a conflict between the two derivatives,
# which no fault in the two-lane views can show.
	$(call library_fault,l8_lef,$(call library_plant,L8,$(LIBRARY_L2_CELL),lef,$(LIBRARY_L8_CELL).lef) \
	  --other $(call library_lef,L2) --out,$(call library_twice,L2,L8,$(LIBRARY_L8_CELL).lef),L8)
	$(call library_fault,l8_gds,$(call library_plant,L8,$(LIBRARY_FOUR_CELL),gds,$(LIBRARY_L8_CELL).gds) \
	  --via $(LIBRARY_FAULT_VIA) --out,FAIL gds: $(LIBRARY_FAULT_VIA) differs between the four-lane and the eight-lane GDS,L8)
	$(call library_fault,l8_link_pin,$(call library_plant,L8,$(LIBRARY_FOUR_CELL),pin,$(LIBRARY_L8_VIEW_scan_shift)_ss.lib) \
	  --pin $(LIBRARY_FAULT_PIN) --out,\
	  FAIL link_scan_shift_ss: scan_shift ss instance eight_lane has .* $(LIBRARY_FAULT_PIN) only in the LEF,L8)
	@echo "library_check_faults: every fault caught"
