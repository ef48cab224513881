# rake_slice hand-off views
# The views are built from the final DEF and GDS as they stand. make does not rebuild those
# here, because the GDS rule alone would leave out the ECO round (make signoff runs both).

HANDOFF_DIR        := $(CURDIR)/build/handoff
HANDOFF_WORK       := $(HANDOFF_DIR)/work
HANDOFF_RUN         = FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(FINAL_DEF) LAYOUT_MACRO_LEFS="$(HANDOFF_MACRO_LEFS)" \
                      HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(DESIGN_TOP)
TECH_LEF           := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CORNERS    := ss ff

# Memories of the layout
# The register file is read through the build's own copy of its view.
HANDOFF_MACROS     ?= $(MACROS)
HANDOFF_MACRO_LEFS := $(foreach m,$(filter-out fakeregfile_128x64,$(HANDOFF_MACROS)),$(PLATFORM_DIR)/lef/$(m).lef) \
                      $(if $(filter fakeregfile_128x64,$(HANDOFF_MACROS)),$(REGFILE_LEF))
HANDOFF_MACRO_LIBS := $(foreach m,$(HANDOFF_MACROS),$(LIB_DIR)/$(m).lib)
HANDOFF_LIBS_ss     = $(CELL_LIBS) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_ff     = $(FAST_CELL_LIBS) $(HANDOFF_MACRO_LIBS)

# Modes with timing views and top constraints
# Each mode's block SDC is flow/constraints/rake_slice_<mode>.sdc. The two speed grades'
# functional views differ in core_clk's minimum period, so each grade has views of its own.
# Scan shift has its own too, because the functional views hold scan_en and test_mode low.
HANDOFF_MODES           ?= func 1228_func scan_shift
HANDOFF_VIEW_func       ?= rake_slice
HANDOFF_VIEW_1228_func  ?= rake_slice_1228
HANDOFF_VIEW_scan_shift ?= rake_slice_scan_shift

# The command that the top SDCs' headers name
HANDOFF_COMMAND ?= make handoff

.PHONY: handoff
.NOTINTERMEDIATE: $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/stamps/handoff_parasitics_$(corner))

# Layout, netlist, abstract and pin order
$(FLOW_BUILD)/stamps/handoff_layout: FORCE
	@test -f $(FINAL_DEF) -a -f $(FINAL_GDS) || { echo "handoff: no final layout in $(FINAL_DIR); make signoff builds it"; exit 1; }
	@$(STAMP) $@ $(FINAL_DEF) $(FINAL_GDS) $(HANDOFF_MACRO_LEFS) $(TECH_LEF) flow/handoff/read_layout.tcl \
	  flow/handoff/layout_views.tcl scripts/open_tracks.py --text "$(TOOL_VERSIONS)"

$(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).def $(HANDOFF_DIR)/$(DESIGN_TOP).v \
$(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/pin_order.tcl &: $(FLOW_BUILD)/stamps/handoff_layout
	@echo "handoff: layout, netlist, abstract and pin order"
	@mkdir -p $(HANDOFF_WORK)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(FINAL_DEF) $(HANDOFF_DIR)/$(DESIGN_TOP).def
	$(HANDOFF_RUN) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/$(DESIGN_TOP)_raw.lef $(PNR_RUN) flow/handoff/layout_views.tcl \
	  > $(HANDOFF_WORK)/layout_views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout_views.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/layout_views.log
	$(PYTHON) scripts/open_tracks.py --lef $(HANDOFF_WORK)/$(DESIGN_TOP)_raw.lef --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --out $(HANDOFF_DIR)/$(DESIGN_TOP).lef

# Constraints for the timing views
# Every mode without its driving cells, which the timing model would count into every arc
# through the clock ports.
$(HANDOFF_WORK)/rake_slice_%_abstract.sdc: flow/constraints/rake_slice_%.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@
	@grep -q '^set_driving_cell' $< && ! grep -q 'set_driving_cell' $@ \
	  || { echo "handoff: the driving cells of $< were not taken out"; rm -f $@; exit 1; }

# Parasitics, one corner a session
$(FLOW_BUILD)/stamps/handoff_parasitics_%: FORCE
	@test -f $(FINAL_DEF) || { echo "handoff: no final layout in $(FINAL_DIR); make signoff builds it"; exit 1; }
	@$(STAMP) $@ $(FINAL_DEF) $(HANDOFF_MACRO_LEFS) $(TECH_LEF) flow/handoff/read_layout.tcl flow/handoff/parasitics.tcl \
	  --text "$(TOOL_VERSIONS)" --text "$(HANDOFF_LIBS_$*)"

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(FLOW_BUILD)/stamps/handoff_parasitics_%
	@echo "handoff: parasitics at $*"
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_RUN) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$@ $(PNR_RUN) flow/handoff/parasitics.tcl > $(HANDOFF_WORK)/parasitics_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/parasitics_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/parasitics_$*.log

# Timing view of one mode and corner, one a session
# A session with both corners loaded gives the fast view the slow clock-to-output.
define handoff_view
$(FLOW_BUILD)/stamps/handoff_view_$(1)_$(2): FORCE $(HANDOFF_WORK)/rake_slice_$(1)_abstract.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef
	@$$(STAMP) $$@ $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef $(HANDOFF_WORK)/rake_slice_$(1)_abstract.sdc $$(HANDOFF_MACRO_LEFS) \
	  $$(TECH_LEF) flow/handoff/read_layout.tcl flow/handoff/timing_view.tcl --text "$$(TOOL_VERSIONS)" --text "$$(HANDOFF_LIBS_$(2))"

$(HANDOFF_DIR)/$(HANDOFF_VIEW_$(1))_$(2).lib: $(FLOW_BUILD)/stamps/handoff_view_$(1)_$(2)
	@echo "handoff: timing view of $(1) at $(2)"
	$$(HANDOFF_RUN) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_SDC=$(HANDOFF_WORK)/rake_slice_$(1)_abstract.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef HANDOFF_LIB=$$@ $$(PNR_RUN) flow/handoff/timing_view.tcl \
	  > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 || { rm -f $$@; tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; exit 1; }
	@grep -E "^(handoff:|worst slack)" $(HANDOFF_WORK)/timing_$(1)_$(2).log
endef

# Flat timing of one mode and corner, one a session
# OpenROAD reads the block's SDC here, as in sign-off. The session writes the clock arrivals
# at the reference registers, the port delays that the block's SDC gives and the worst path
# at every port.
define handoff_flat
$(HANDOFF_WORK)/arrivals_$(1)_$(2).tsv $(HANDOFF_WORK)/block_times_$(1)_$(2).tsv $(HANDOFF_WORK)/ports_$(1)_$(2).tsv &: \
  $(HANDOFF_WORK)/rake_slice_$(1)_abstract.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef flow/handoff/flat_timing.tcl \
  flow/handoff/port_times.tcl flow/handoff/read_layout.tcl
	@echo "handoff: flat timing of $(1) at $(2)"
	@mkdir -p $(HANDOFF_WORK)
	$$(HANDOFF_RUN) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_MODE_SDC=$(HANDOFF_WORK)/rake_slice_$(1)_abstract.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1)_$(2).tsv \
	  HANDOFF_PORT_TIMES=$(HANDOFF_WORK)/block_times_$(1)_$(2).tsv HANDOFF_PORT_PATHS=$(HANDOFF_WORK)/ports_$(1)_$(2).tsv \
	  openroad -exit -no_init -threads $$(NUM_CORES) flow/handoff/flat_timing.tcl > $(HANDOFF_WORK)/flat_$(1)_$(2).log 2>&1 \
	  || { rm -f $(HANDOFF_WORK)/arrivals_$(1)_$(2).tsv $(HANDOFF_WORK)/block_times_$(1)_$(2).tsv \
	       $(HANDOFF_WORK)/ports_$(1)_$(2).tsv; tail -20 $(HANDOFF_WORK)/flat_$(1)_$(2).log; exit 1; }
	@grep "^flat:" $(HANDOFF_WORK)/flat_$(1)_$(2).log
endef

# Plain constraints for the top, one file a mode
define handoff_top
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_top.sdc: $(HANDOFF_WORK)/arrivals_$(1)_ss.tsv $(HANDOFF_WORK)/arrivals_$(1)_ff.tsv \
  flow/constraints/rake_slice_$(1).sdc flow/handoff/top_sdc.tcl
	@echo "handoff: constraints of $(1) for the top"
	HANDOFF_MODE=$(1) HANDOFF_BLOCK_SDC=flow/constraints/rake_slice_$(1).sdc HANDOFF_VIEW=$(HANDOFF_VIEW_$(1)) HANDOFF_TOP=$(DESIGN_TOP) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TOP_SDC=$$@ HANDOFF_COMMAND="$$(HANDOFF_COMMAND)" LAYOUT_NAME=$$(patsubst $$(CURDIR)/%,%,$$(FINAL_DEF)) \
	  LAYOUT_DIGEST=$$$$(sha256sum $$(FINAL_DEF) | cut -c1-16) $$(PNR_RUN) flow/handoff/top_sdc.tcl \
	  > $(HANDOFF_WORK)/top_sdc_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/top_sdc_$(1).log; exit 1; }
	@grep "^top_sdc:" $(HANDOFF_WORK)/top_sdc_$(1).log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_top,$(mode))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner))) \
    $(eval $(call handoff_flat,$(mode),$(corner)))))

# The block's constraints by mode, under the top's name, and the approved cells
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: flow/constraints/rake_slice_%.sdc
	@mkdir -p $(dir $@)
	sed '1s/^# rake_slice /# $(DESIGN_TOP) /' $< > $@

$(HANDOFF_DIR)/cell_list.txt: $(FLOW_BUILD)/cells/dont_use.txt
	@mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/cells/allowed.txt $@

# Read every view back
# A port path through a timing view may differ from the flat timing by this much (ps).
HANDOFF_TOLERANCE ?= 10

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(addprefix $(DESIGN_TOP),.gds .def .v .lef) pin_order.tcl \
                 $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW_$(mode))_$(corner).lib) \
                   $(DESIGN_TOP)_$(mode).sdc $(DESIGN_TOP)_$(mode)_top.sdc) \
                 cell_list.txt)

# The top constraints and timing views that the check reads back
# Point one at an altered copy to see the check fail, a view as HANDOFF_CHECK_LIB_<mode>_<corner>.
HANDOFF_CHECK_FUNC_TOP       ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_func_top.sdc
HANDOFF_CHECK_1228_TOP       ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_1228_func_top.sdc
HANDOFF_CHECK_SHIFT_TOP      ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_scan_shift_top.sdc
HANDOFF_CHECK_TOP_func        = $(HANDOFF_CHECK_FUNC_TOP)
HANDOFF_CHECK_TOP_1228_func   = $(HANDOFF_CHECK_1228_TOP)
HANDOFF_CHECK_TOP_scan_shift  = $(HANDOFF_CHECK_SHIFT_TOP)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_CHECK_LIB_$(mode)_$(corner) ?= $(HANDOFF_DIR)/$(HANDOFF_VIEW_$(mode))_$(corner).lib)))

# Read-back of one mode and corner
# The view is timed once with the flat port delays, and once with the mode's top SDC.
define handoff_check
$(HANDOFF_WORK)/check_view_$(1)_$(2).log $(HANDOFF_WORK)/check_top_$(1)_$(2).log &: $(HANDOFF_CHECK_LIB_$(1)_$(2)) \
  $(HANDOFF_CHECK_TOP_$(1)) $(HANDOFF_WORK)/ports_$(1)_$(2).tsv $(HANDOFF_WORK)/rake_slice_$(1)_abstract.sdc \
  $(HANDOFF_DIR)/$(DESIGN_TOP).lef flow/handoff/check_views.tcl flow/handoff/port_times.tcl FORCE
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TOP=$(DESIGN_TOP) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	  CHECK_LIB=$(HANDOFF_CHECK_LIB_$(1)_$(2)) CHECK_PORTS=$(HANDOFF_WORK)/ports_$(1)_$(2).tsv \
	  HANDOFF_SDC=$(HANDOFF_WORK)/rake_slice_$(1)_abstract.sdc FLOW_HOME=$$(FLOW_HOME) \
	  openroad -exit -no_init flow/handoff/check_views.tcl > $(HANDOFF_WORK)/check_view_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/check_view_$(1)_$(2).log; exit 1; }
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_TOP=$(DESIGN_TOP) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	  CHECK_LIB=$(HANDOFF_CHECK_LIB_$(1)_$(2)) CHECK_PORTS=$(HANDOFF_WORK)/ports_$(1)_$(2).tsv \
	  CHECK_TOP_SDC=$(HANDOFF_CHECK_TOP_$(1)) FLOW_HOME=$$(FLOW_HOME) \
	  openroad -exit -no_init flow/handoff/check_views.tcl > $(HANDOFF_WORK)/check_top_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/check_top_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check,$(mode),$(corner)))))

HANDOFF_CHECK_LOGS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                        $(HANDOFF_WORK)/check_view_$(mode)_$(corner).log $(HANDOFF_WORK)/check_top_$(mode)_$(corner).log))

$(HANDOFF_WORK)/checks.ok: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_LOGS) scripts/check_handoff.py FORCE
	@rm -f $@
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) --name $(DESIGN_TOP) --logs $(HANDOFF_WORK) --tolerance $(HANDOFF_TOLERANCE) \
	  --views $(notdir $(HANDOFF_VIEWS)) --modes $(HANDOFF_MODES) \
	  $(foreach mode,$(HANDOFF_MODES),--top $(mode)=$(HANDOFF_CHECK_TOP_$(mode)) \
	    $(foreach corner,$(HANDOFF_CORNERS),--lib $(mode):$(corner)=$(HANDOFF_CHECK_LIB_$(mode)_$(corner))))
	@touch $@

handoff: $(HANDOFF_WORK)/checks.ok
	@echo "handoff: views in $(HANDOFF_DIR)"
