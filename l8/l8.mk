# rake_slice_l8: the eight-lane derivative
# The derivative's sources are a copy of rtl/ with LANES at 8 and the top module named
# rake_slice_l8, followed by the derivative's own patches (L8_PATCHES, in that order). The
# bench, synthesis and the equivalence check all read this one copy; rtl/ and every
# four-lane file stay as they are.

L8_DIR := $(CURDIR)/build/l8
L8_SRC := $(L8_DIR)/src
L8_TOP := rake_slice_l8

# The derivative's own changes to the RTL
L8_PATCHES := l8/stream_beside_write.patch l8/east_stream.patch l8/sym_slice.patch l8/weight_split.patch

.PHONY: l8_src l8_bench_copies_fault

# Every testbench that the derivative's checks build is copied beside the design file, and
# the copies instantiate the derivative's top, which is named in its module and in the copied
# design file. The check then holds each copy to its source but for that name.
L8_BENCHES     := tb/rake_stream_checker.sv tb/rake_slice_tb.sv $(sort $(wildcard tb/checks/*.sv))
L8_COPY        := design.json rtl sim $(L8_BENCHES)
L8_COPIES_CHECK = $(PYTHON) scripts/check_bench_copies.py --top rake_slice --name $(L8_TOP)

$(L8_DIR)/stamps/src: FORCE
	@$(STAMP) $@ l8/l8.mk $(L8_PATCHES) scripts/check_bench_copies.py $(sort $(shell find $(L8_COPY) -type f))

$(L8_SRC)/copy.done: $(L8_DIR)/stamps/src
	@echo "l8: eight-lane copy of the RTL with the derivative's patches, top $(L8_TOP)"
	rm -rf $(L8_SRC)
	mkdir -p $(L8_SRC)
	cp -r design.json rtl sim $(L8_SRC)/
	cp --parents $(L8_BENCHES) $(L8_SRC)/
	sed -i 's/^  parameter int LANES = 4$$/  parameter int LANES = 8/' $(L8_SRC)/rtl/rake_slice.sv
	@grep -q '^  parameter int LANES = 8$$' $(L8_SRC)/rtl/rake_slice.sv \
	  || { echo "l8: LANES was not set to 8 in rake_slice.sv"; exit 1; }
	sed -i 's/^module rake_slice #($$/module $(L8_TOP) #(/' $(L8_SRC)/rtl/rake_slice.sv
	@grep -q '^module $(L8_TOP) #($$' $(L8_SRC)/rtl/rake_slice.sv \
	  || { echo "l8: the module in rake_slice.sv was not named $(L8_TOP)"; exit 1; }
	sed -i 's/^ "top": "rake_slice",$$/ "top": "$(L8_TOP)",/' $(L8_SRC)/design.json
	@grep -q '^ "top": "$(L8_TOP)",$$' $(L8_SRC)/design.json \
	  || { echo "l8: the top in $(L8_SRC)/design.json was not named $(L8_TOP)"; exit 1; }
	@for p in $(L8_PATCHES); do \
	  echo "l8: applying $$p"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(L8_SRC) < $$p || { echo "l8: $$p does not apply"; exit 1; }; \
	done
	sed -i -E 's/^(\s*)rake_slice(\s+dut\s*\()/\1$(L8_TOP)\2/' $(addprefix $(L8_SRC)/,$(L8_BENCHES))
	$(L8_COPIES_CHECK) --copies $(L8_SRC) $(L8_BENCHES)
	@touch $@

l8_src: $(L8_SRC)/copy.done

# The copy check must fail on a copy of the testbench whose sample clock period differs too.
L8_COPIES_FAULT := $(L8_DIR)/copies_fault

l8_bench_copies_fault: $(L8_SRC)/copy.done
	@rm -rf $(L8_COPIES_FAULT) && mkdir -p $(L8_COPIES_FAULT)
	@cp -r $(L8_SRC)/tb $(L8_COPIES_FAULT)/
	@sed -i 's/^  localparam real SMP_PERIOD_NS = 8.138;$$/  localparam real SMP_PERIOD_NS = 8.000;/' $(L8_COPIES_FAULT)/tb/rake_slice_tb.sv
	@cmp -s $(L8_SRC)/tb/rake_slice_tb.sv $(L8_COPIES_FAULT)/tb/rake_slice_tb.sv \
	  && { echo "l8_bench_copies_fault: the fault changed nothing"; exit 1; } || true
	@if $(L8_COPIES_CHECK) --copies $(L8_COPIES_FAULT) $(L8_BENCHES) > $(L8_COPIES_FAULT)/check.log 2>&1; then \
	  echo "l8_bench_copies_fault: the changed period was not caught"; exit 1; \
	elif grep -q '^copies: FAIL tb/rake_slice_tb.sv: line [0-9]* differs from the source' $(L8_COPIES_FAULT)/check.log; then \
	  echo "l8_bench_copies_fault: changed period caught: $$(grep -m1 '^copies: FAIL tb/' $(L8_COPIES_FAULT)/check.log)"; \
	else \
	  cat $(L8_COPIES_FAULT)/check.log; echo "l8_bench_copies_fault: the check failed for another reason"; exit 1; \
	fi

-include l8/bench.mk
-include l8/layout.mk
include l8/handoff.mk

# Eight lanes and the 27 memories, in the elaborated sources and in the synthesized netlist
# (L8_NETLIST, by default the derivative's own synthesis). The design file comes from the
# bench's rules, so these rules follow them.
L8_DESIGN  ?= build/l8/design.json
L8_NETLIST ?= $(L8_DIR)/flow/synth/$(L8_TOP).v
L8_DESIGN_CHECK = $(PYTHON) scripts/check_derivative.py --lanes 8 --memory fakeram7_256x256=8 \
  --memory fakeregfile_128x64=8 --memory fakeram_256x64=9 --memory fakeram7_128x64=2

.PHONY: l8_design_check l8_design_check_fault

l8_design_check: $(L8_DESIGN)
	$(L8_DESIGN_CHECK) --design $(L8_DESIGN) --netlist $(L8_NETLIST)

# The same check must fail on the four-lane sources for their lanes and for each memory count
# that differs.
L8_DESIGN_FAULT := $(L8_DIR)/design_fault

l8_design_check_fault:
	@rm -rf $(L8_DESIGN_FAULT) && mkdir -p $(L8_DESIGN_FAULT)
	@if $(L8_DESIGN_CHECK) --design design.json --work $(L8_DESIGN_FAULT) > $(L8_DESIGN_FAULT)/check.log 2>&1; then \
	  cat $(L8_DESIGN_FAULT)/check.log; echo "l8_design_check_fault: the four-lane sources passed"; exit 1; \
	fi
	@for fault in "has 4 lanes, expected 8" "has 4 fakeram7_256x256, expected 8" "has 4 fakeregfile_128x64, expected 8" \
	    "has 5 fakeram_256x64, expected 9" "has 1 fakeram7_128x64, expected 2" "has 14 memories, expected 27"; do \
	  grep -q "^derivative: FAIL: elaborated RTL $$fault$$" $(L8_DESIGN_FAULT)/check.log \
	    || { cat $(L8_DESIGN_FAULT)/check.log; echo "l8_design_check_fault: not reported: $$fault"; exit 1; }; \
	  echo "l8_design_check_fault: four-lane sources caught: elaborated RTL $$fault"; \
	done

# The derivative's sign-off: its layout to GDS with the repair rounds and own layout checks,
# its sources' checks, the sign-off command, then the own checks of the sources and cases.
# The target fails if the command or any own check fails, after every step has run.
L8_CONFIG_TOML := signoff/rake_slice_l8.toml

.PHONY: signoff_l8

signoff_l8:
	$(MAKE) --no-print-directory l8_layout
	$(MAKE) --no-print-directory l8_design $(REGFILE_LEF) l8_design_check
	signoff run $(L8_CONFIG_TOML) $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory l8_cases_check l8_bench_extra l8_own_sources || exit 1; exit $${status:-0}
