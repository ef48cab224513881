# rake_slice hand-off views
# The views are built from the final DEF and GDS as they stand. make does not rebuild those
# here, because the GDS rule alone would leave out the ECO round (make signoff runs both).

HANDOFF_DIR        := $(CURDIR)/build/handoff
HANDOFF_WORK       := $(HANDOFF_DIR)/work
HANDOFF_SDC        := $(HANDOFF_WORK)/rake_slice_abstract.sdc
HANDOFF_SHIFT_SDC  := $(HANDOFF_WORK)/rake_slice_scan_shift_abstract.sdc
HANDOFF_MACRO_LEFS := $(foreach m,$(filter-out fakeregfile_128x64,$(MACROS)),$(PLATFORM_DIR)/lef/$(m).lef) $(REGFILE_LEF)
HANDOFF_LIBS_ss     = $(CORNER_LIBS_slow)
HANDOFF_LIBS_ff     = $(CORNER_LIBS_fast)
HANDOFF_RUN         = FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(FINAL_DEF) LAYOUT_MACRO_LEFS="$(HANDOFF_MACRO_LEFS)" \
                      HANDOFF_DIR=$(HANDOFF_DIR)
TECH_LEF           := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: handoff
.NOTINTERMEDIATE: $(FLOW_BUILD)/stamps/handoff_timing_ss $(FLOW_BUILD)/stamps/handoff_timing_ff

# Layout, netlist, abstract and pin order
$(FLOW_BUILD)/stamps/handoff_layout: FORCE
	@test -f $(FINAL_DEF) -a -f $(FINAL_GDS) || { echo "handoff: no final layout in $(FINAL_DIR); make signoff builds it"; exit 1; }
	@$(STAMP) $@ $(FINAL_DEF) $(FINAL_GDS) $(HANDOFF_MACRO_LEFS) $(TECH_LEF) flow/handoff/read_layout.tcl \
	  flow/handoff/layout_views.tcl scripts/open_tracks.py --text "$(TOOL_VERSIONS)"

$(HANDOFF_DIR)/rake_slice.gds $(HANDOFF_DIR)/rake_slice.def $(HANDOFF_DIR)/rake_slice.v \
$(HANDOFF_DIR)/rake_slice.lef $(HANDOFF_DIR)/pin_order.tcl &: $(FLOW_BUILD)/stamps/handoff_layout
	@echo "handoff: layout, netlist, abstract and pin order"
	@mkdir -p $(HANDOFF_WORK)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/rake_slice.gds
	cp $(FINAL_DEF) $(HANDOFF_DIR)/rake_slice.def
	$(HANDOFF_RUN) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/rake_slice_raw.lef $(PNR_RUN) flow/handoff/layout_views.tcl \
	  > $(HANDOFF_WORK)/layout_views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout_views.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/layout_views.log
	$(PYTHON) scripts/open_tracks.py --lef $(HANDOFF_WORK)/rake_slice_raw.lef --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --out $(HANDOFF_DIR)/rake_slice.lef

# Constraints for the timing views
# Both modes without their driving cells, which the timing model would count into every arc
# through the clock ports.
$(HANDOFF_SDC): $(FUNC_SDC)
$(HANDOFF_SHIFT_SDC): $(SHIFT_SDC)
$(HANDOFF_SDC) $(HANDOFF_SHIFT_SDC):
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@
	@grep -q '^set_driving_cell' $< && ! grep -q 'set_driving_cell' $@ \
	  || { echo "handoff: the driving cells of $< were not taken out"; rm -f $@; exit 1; }

# Timing view and parasitics, one corner a session
# A session with both corners loaded gives the fast view the slow clock-to-output.
$(FLOW_BUILD)/stamps/handoff_timing_%: FORCE $(HANDOFF_SDC)
	@test -f $(FINAL_DEF) || { echo "handoff: no final layout in $(FINAL_DIR); make signoff builds it"; exit 1; }
	@$(STAMP) $@ $(FINAL_DEF) $(HANDOFF_SDC) $(HANDOFF_MACRO_LEFS) $(TECH_LEF) flow/handoff/read_layout.tcl \
	  flow/handoff/timing_view.tcl --text "$(TOOL_VERSIONS)" --text "$(HANDOFF_LIBS_$*)"

$(HANDOFF_DIR)/rake_slice_%.lib $(HANDOFF_DIR)/rake_slice_%.spef: $(FLOW_BUILD)/stamps/handoff_timing_%
	@echo "handoff: timing view and parasitics at $*"
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_RUN) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=$(HANDOFF_SDC) \
	  $(PNR_RUN) flow/handoff/timing_view.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	@grep -E "^(handoff:|worst slack)" $(HANDOFF_WORK)/timing_$*.log

# Constraints by mode and the approved cells
$(HANDOFF_DIR)/rake_slice_func.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/rake_slice_scan_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/cell_list.txt: $(FLOW_BUILD)/cells/dont_use.txt
	@mkdir -p $(dir $@)
	cp $(FLOW_BUILD)/cells/allowed.txt $@

# Clock arrivals at the reference registers and port delays, one corner and mode a session
# $< is the mode's constraints, $* the corner. OpenROAD reads the block's SDC here, as in the
# flat timing and in sign-off. The router's timer takes an output budget's reference register
# at the other arrival (early for -max, with pessimism removal, and late for -min).
define handoff_arrivals
	@echo "handoff: clock arrivals of $(notdir $<) at $*"
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_RUN) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_MODE_SDC=$< \
	  HANDOFF_ARRIVALS=$(call arrivals_of,$@) HANDOFF_PORT_TIMES=$(call block_times_of,$@) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/handoff/clock_arrivals.tcl > $(call arrivals_of,$(@:.tsv=.log)) 2>&1 \
	  || { rm -f $(call arrivals_of,$@) $(call block_times_of,$@); tail -20 $(call arrivals_of,$(@:.tsv=.log)); exit 1; }
	@grep "^arrivals:" $(call arrivals_of,$(@:.tsv=.log))
endef

# Either file of an arrivals session, from the other
arrivals_of    = $(subst /block_times_,/arrivals_,$(1))
block_times_of = $(subst /arrivals_,/block_times_,$(1))

HANDOFF_ARRIVAL_INPUTS := flow/handoff/clock_arrivals.tcl flow/handoff/port_times.tcl flow/handoff/read_layout.tcl

$(HANDOFF_WORK)/arrivals_func_%.tsv $(HANDOFF_WORK)/block_times_func_%.tsv: $(HANDOFF_SDC) \
  $(HANDOFF_DIR)/rake_slice_%.spef $(HANDOFF_ARRIVAL_INPUTS)
	$(handoff_arrivals)

$(HANDOFF_WORK)/arrivals_scan_shift_%.tsv $(HANDOFF_WORK)/block_times_scan_shift_%.tsv: $(HANDOFF_SHIFT_SDC) \
  $(HANDOFF_DIR)/rake_slice_%.spef $(HANDOFF_ARRIVAL_INPUTS)
	$(handoff_arrivals)

# Plain constraints for the top
HANDOFF_ARRIVALS := $(foreach mode,func scan_shift,$(foreach corner,ss ff,$(HANDOFF_WORK)/arrivals_$(mode)_$(corner).tsv))

$(HANDOFF_DIR)/rake_slice_func_top.sdc $(HANDOFF_DIR)/rake_slice_scan_shift_top.sdc &: $(HANDOFF_ARRIVALS) \
  flow/handoff/top_sdc.tcl
	@echo "handoff: constraints for the top"
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) LAYOUT_NAME=$(patsubst $(CURDIR)/%,%,$(FINAL_DEF)) \
	  LAYOUT_DIGEST=$$(sha256sum $(FINAL_DEF) | cut -c1-16) $(PNR_RUN) flow/handoff/top_sdc.tcl \
	  > $(HANDOFF_WORK)/top_sdc.log 2>&1 || { tail -20 $(HANDOFF_WORK)/top_sdc.log; exit 1; }
	@grep "^top_sdc:" $(HANDOFF_WORK)/top_sdc.log

# Flat timing at the ports, one corner a session
$(HANDOFF_WORK)/ports_%.tsv: $(HANDOFF_DIR)/rake_slice_%.spef $(HANDOFF_SDC) flow/handoff/flat_ports.tcl \
  flow/handoff/read_layout.tcl
	@echo "handoff: flat timing at the ports at $*"
	$(HANDOFF_RUN) HANDOFF_WORK=$(HANDOFF_WORK) CHECK_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	  HANDOFF_SDC=$(HANDOFF_SDC) openroad -exit -no_init -threads $(NUM_CORES) flow/handoff/flat_ports.tcl \
	  > $(HANDOFF_WORK)/flat_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_WORK)/flat_$*.log; exit 1; }
	@grep "^flat:" $(HANDOFF_WORK)/flat_$*.log

# Read every view back
# A port path through a timing view may differ from the flat timing by this much (ps).
HANDOFF_TOLERANCE ?= 10

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,rake_slice.gds rake_slice.def rake_slice.v rake_slice.lef pin_order.tcl \
                 rake_slice_ss.lib rake_slice_ff.lib rake_slice_ss.spef rake_slice_ff.spef \
                 rake_slice_func.sdc rake_slice_scan_shift.sdc rake_slice_func_top.sdc rake_slice_scan_shift_top.sdc \
                 cell_list.txt)

# The top constraints that the check reads back
# Point one at an altered copy to see the check fail.
HANDOFF_CHECK_FUNC_TOP  ?= $(HANDOFF_DIR)/rake_slice_func_top.sdc
HANDOFF_CHECK_SHIFT_TOP ?= $(HANDOFF_DIR)/rake_slice_scan_shift_top.sdc

$(HANDOFF_WORK)/checks.ok: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/ports_ss.tsv $(HANDOFF_WORK)/ports_ff.tsv \
  $(call block_times_of,$(HANDOFF_ARRIVALS)) \
  flow/handoff/check_views.tcl flow/handoff/port_times.tcl scripts/check_handoff.py FORCE
	@rm -f $@
	@for corner in ss ff; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC=$(HANDOFF_SDC) CHECK_CORNER=$$corner \
	    FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/handoff/check_views.tcl > $(HANDOFF_WORK)/check_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/check_$$corner.log; exit 1; }; \
	  for mode in func scan_shift; do \
	    sdc=$(HANDOFF_CHECK_FUNC_TOP); test $$mode = func || sdc=$(HANDOFF_CHECK_SHIFT_TOP); \
	    log=$(HANDOFF_WORK)/check_top_$${mode}_$$corner.log; \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) CHECK_TOP_SDC=$$sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/handoff/check_views.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) --logs $(HANDOFF_WORK) --tolerance $(HANDOFF_TOLERANCE) \
	  --func-top $(HANDOFF_CHECK_FUNC_TOP) --shift-top $(HANDOFF_CHECK_SHIFT_TOP)
	@touch $@

handoff: $(HANDOFF_WORK)/checks.ok
	@echo "handoff: views in $(HANDOFF_DIR)"
