# rake_slice_l2: the two-lane derivative
# The derivative's sources are a copy of rtl/ with LANES at 2 and the top module named
# rake_slice_l2. The bench, synthesis and the equivalence check all read this
# one copy; rtl/ and every four-lane file stay as they are.

L2_DIR := $(CURDIR)/build/l2
L2_SRC := $(L2_DIR)/src
L2_TOP := rake_slice_l2

.PHONY: l2_src l2_bench_copies_fault

# Every testbench that the derivative's checks build is copied beside the design file, and
# the copies instantiate the derivative's top, which is named in its module and in the copied
# design file. The check then holds each copy to its source but for that name. The reset and
# scan checks take their testbenches and memory models from beside the design file, so those
# are copied too.
L2_BENCHES     := tb/rake_stream_checker.sv tb/rake_slice_tb.sv $(sort $(wildcard tb/checks/*.sv))
L2_COPY        := design.json rtl sim $(L2_BENCHES)
L2_COPIES_CHECK = $(PYTHON) scripts/check_bench_copies.py --top rake_slice --name $(L2_TOP)

$(L2_DIR)/stamps/src: FORCE
	@$(STAMP) $@ l2/l2.mk scripts/check_bench_copies.py $(sort $(shell find $(L2_COPY) -type f))

$(L2_SRC)/copy.done: $(L2_DIR)/stamps/src
	@echo "l2: two-lane copy of the RTL, top $(L2_TOP)"
	rm -rf $(L2_SRC)
	mkdir -p $(L2_SRC)
	cp -r design.json rtl sim $(L2_SRC)/
	cp --parents $(L2_BENCHES) $(L2_SRC)/
	sed -i 's/^  parameter int LANES = 4$$/  parameter int LANES = 2/' $(L2_SRC)/rtl/rake_slice.sv
	@grep -q '^  parameter int LANES = 2$$' $(L2_SRC)/rtl/rake_slice.sv \
	  || { echo "l2: LANES was not set to 2 in rake_slice.sv"; exit 1; }
	sed -i 's/^module rake_slice #($$/module $(L2_TOP) #(/' $(L2_SRC)/rtl/rake_slice.sv
	@grep -q '^module $(L2_TOP) #($$' $(L2_SRC)/rtl/rake_slice.sv \
	  || { echo "l2: the module in rake_slice.sv was not named $(L2_TOP)"; exit 1; }
	sed -i 's/^ "top": "rake_slice",$$/ "top": "$(L2_TOP)",/' $(L2_SRC)/design.json
	@grep -q '^ "top": "$(L2_TOP)",$$' $(L2_SRC)/design.json \
	  || { echo "l2: the top in $(L2_SRC)/design.json was not named $(L2_TOP)"; exit 1; }
	sed -i -E 's/^(\s*)rake_slice(\s+dut\s*\()/\1$(L2_TOP)\2/' $(addprefix $(L2_SRC)/,$(L2_BENCHES))
	$(L2_COPIES_CHECK) --copies $(L2_SRC) $(L2_BENCHES)
	@touch $@

l2_src: $(L2_SRC)/copy.done

# The copy check must fail on a copy of the testbench whose sample clock period differs too.
L2_COPIES_FAULT := $(L2_DIR)/copies_fault

l2_bench_copies_fault: $(L2_SRC)/copy.done
	@rm -rf $(L2_COPIES_FAULT) && mkdir -p $(L2_COPIES_FAULT)
	@cp -r $(L2_SRC)/tb $(L2_COPIES_FAULT)/
	@sed -i 's/^  localparam real SMP_PERIOD_NS = 8.138;$$/  localparam real SMP_PERIOD_NS = 8.000;/' $(L2_COPIES_FAULT)/tb/rake_slice_tb.sv
	@cmp -s $(L2_SRC)/tb/rake_slice_tb.sv $(L2_COPIES_FAULT)/tb/rake_slice_tb.sv \
	  && { echo "l2_bench_copies_fault: the fault changed nothing"; exit 1; } || true
	@if $(L2_COPIES_CHECK) --copies $(L2_COPIES_FAULT) $(L2_BENCHES) > $(L2_COPIES_FAULT)/check.log 2>&1; then \
	  echo "l2_bench_copies_fault: the changed period was not caught"; exit 1; \
	elif grep -q '^copies: FAIL tb/rake_slice_tb.sv: line [0-9]* differs from the source' $(L2_COPIES_FAULT)/check.log; then \
	  echo "l2_bench_copies_fault: changed period caught: $$(grep -m1 '^copies: FAIL tb/' $(L2_COPIES_FAULT)/check.log)"; \
	else \
	  cat $(L2_COPIES_FAULT)/check.log; echo "l2_bench_copies_fault: the check failed for another reason"; exit 1; \
	fi

include l2/bench.mk
include l2/layout.mk
include l2/handoff.mk

# The derivative's sign-off: its layout to GDS with the repair rounds and own layout checks,
# its sources' checks, the sign-off command, then the own checks of the sources and cases.
# The target fails if the command or any own check fails, after every step has run.
L2_CONFIG_TOML := signoff/rake_slice_l2.toml

.PHONY: signoff_l2

signoff_l2:
	$(MAKE) --no-print-directory l2_layout
	$(MAKE) --no-print-directory l2_design $(REGFILE_LEF) l2_design_check
	signoff run $(L2_CONFIG_TOML) $(SIGNOFF_FLAGS) || status=$$?; \
	  $(MAKE) --no-print-directory l2_cases_check l2_bench_extra l2_own_sources || exit 1; exit $${status:-0}
