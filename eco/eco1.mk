# ECO 1: interval status counters, on the release 1.0 layout
# The release's RTL, bench and scripts stay as they are. The change is a set of patches that
# are applied to a copy of the sources in $(ECO1_SRC), whose bench cases are generated again
# by the patched model.

ECO1_DIR     := $(CURDIR)/build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_COPY    := design.json rtl tb model tests sim scripts
ECO1_DESIGN  := $(ECO1_DIR)/design.json

.PHONY: eco1_src eco1_bench

# Patched copy of the sources
# Every generated case is written again by the patched model; smoke is written by hand and
# changed by the bench patch.
$(ECO1_DIR)/stamps/src: FORCE
	@$(STAMP) $@ eco/eco1.mk $(ECO1_PATCHES) $(sort $(shell find $(ECO1_COPY) -type f -not -name '*.pyc'))

$(ECO1_SRC)/copy.done: $(ECO1_DIR)/stamps/src
	@echo "eco1: patched copy of the sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPY) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; done
	cd $(ECO1_SRC) && { $(PYTHON) model/gen_cases.py && $(PYTHON) model/gen_cases.py report_order; } > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	@tail -1 $(ECO1_SRC)/gen_cases.log
	@touch $@

# Design description for the sign-off command, whose paths start at the project's root
$(ECO1_DESIGN): $(ECO1_SRC)/copy.done eco/design_json.py
	$(PYTHON) eco/design_json.py --source $(ECO1_SRC)/design.json --prefix build/eco1/src --out $@

eco1_src: $(ECO1_DESIGN)

# Bench runs of the patched copy
eco1_bench: $(ECO1_SRC)/copy.done
	cd $(ECO1_SRC) && scripts/run_bench.sh

# Synthesis of the patched RTL, with the release's script and settings
ECO1_FLOW  := $(ECO1_DIR)/flow
ECO1_SYNTH := $(ECO1_FLOW)/synth/rake_slice.v

$(ECO1_DIR)/files.f: $(ECO1_SRC)/copy.done
	$(PYTHON) -c 'import json,os,sys; print("\n".join(os.path.abspath(os.path.join(sys.argv[1], f)) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO1_SRC) > $@

# The inner make sees its own build folder, so its synthesis rule is the release's
eco1_synth: $(ECO1_DIR)/files.f
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) FILE_LIST=$(ECO1_DIR)/files.f synth

.PHONY: eco1_synth
