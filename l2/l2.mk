# rake_slice_l2: the two-lane derivative
# The derivative's sources are a copy of rtl/ with ECO 2's patch applied and LANES at 2. The
# bench, synthesis and the equivalence check all read this one copy; rtl/ and every four-lane
# file stay as they are.

L2_DIR := $(CURDIR)/build/l2
L2_SRC := $(L2_DIR)/src

.PHONY: l2_src

# The four-state reset check takes its testbench and memory models from beside the design
# file, so those are copied too.
L2_COPY := design.json rtl tb/checks sim

$(L2_DIR)/stamps/src: FORCE
	@$(STAMP) $@ l2/l2.mk eco/rtl.patch $(sort $(shell find $(L2_COPY) -type f))

$(L2_SRC)/copy.done: $(L2_DIR)/stamps/src
	@echo "l2: two-lane copy of the RTL with ECO 2's patch"
	rm -rf $(L2_SRC)
	mkdir -p $(L2_SRC)/tb
	cp -r design.json rtl sim $(L2_SRC)/
	cp -r tb/checks $(L2_SRC)/tb/
	patch -p1 --no-backup-if-mismatch -s -d $(L2_SRC) < eco/rtl.patch
	sed -i 's/^  parameter int LANES = 4$$/  parameter int LANES = 2/' $(L2_SRC)/rtl/rake_slice.sv
	@grep -q '^  parameter int LANES = 2$$' $(L2_SRC)/rtl/rake_slice.sv \
	  || { echo "l2: LANES was not set to 2 in rake_slice.sv"; exit 1; }
	@touch $@

l2_src: $(L2_SRC)/copy.done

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
