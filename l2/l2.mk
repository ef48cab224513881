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
