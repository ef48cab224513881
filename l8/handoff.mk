# rake_slice_l8 hand-off views

L8_HANDOFF_DIR := $(CURDIR)/build/handoff/l8
L8_MACROS      := $(sort $(shell awk -F '\t' '$$1 !~ /^(#|master$$)/ { print $$1 }' l8/flow/memories.tsv))

# The four-lane rules run in the derivative's inner make, on its final layout, stamps,
# register file view and cell list. Only the functional and scan shift modes get views, since
# the derivative is signed off at 1.06 GHz alone.
L8_HANDOFF_MAKE = $(L8_MAKE) HANDOFF_DIR=$(L8_HANDOFF_DIR) HANDOFF_MODES="func scan_shift" \
                  HANDOFF_VIEW_func=$(L8_TOP) HANDOFF_VIEW_scan_shift=$(L8_TOP)_scan_shift \
                  HANDOFF_MACROS="$(L8_MACROS)" HANDOFF_COMMAND="make l8_handoff"

.PHONY: l8_handoff l8_handoff_fault l8_handoff_shift_fault

# Views of the final layout, checked at every signal port
l8_handoff:
	@test -f $(L8_FINAL) -a -f $(L8_GDS) || { echo "l8_handoff: no derivative layout in $(L8_FLOW)/final; make l8_layout builds it"; exit 1; }
	@test -n "$(L8_MACROS)" || { echo "l8_handoff: no memory masters in l8/flow/memories.tsv"; exit 1; }
	@$(L8_HANDOFF_MAKE) handoff

# Shifted setup arc
# A copy of the SS functional view with the setup arc at pkt_tvalid 15 ps later must fail the
# read-back, and the real view must pass it again afterwards.
L8_FAULT_DIR := $(L8_HANDOFF_DIR)/work/fault
L8_FAULT_LIB := $(L8_FAULT_DIR)/rake_slice_l8_ss.lib

l8_handoff_fault: l8_handoff
	@mkdir -p $(L8_FAULT_DIR)
	$(PYTHON) scripts/shift_arc.py --lib $(L8_HANDOFF_DIR)/rake_slice_l8_ss.lib --pin pkt_tvalid --type setup_rising \
	  --shift 15 --out $(L8_FAULT_LIB)
	@if $(L8_HANDOFF_MAKE) handoff HANDOFF_CHECK_LIB_func_ss=$(L8_FAULT_LIB) > $(L8_FAULT_DIR)/check.log 2>&1; then \
	  echo "l8_handoff_fault: the shifted arc was not caught"; exit 1; \
	elif grep -q '^check_handoff: FAIL view func ss: setup at pkt_tvalid ' $(L8_FAULT_DIR)/check.log; then \
	  echo "l8_handoff_fault: shifted arc caught:"; grep '^check_handoff: FAIL' $(L8_FAULT_DIR)/check.log; \
	else \
	  tail -20 $(L8_FAULT_DIR)/check.log; echo "l8_handoff_fault: the check failed for another reason"; exit 1; \
	fi
	@$(L8_HANDOFF_MAKE) handoff > $(L8_FAULT_DIR)/restore.log 2>&1 \
	  || { tail -20 $(L8_FAULT_DIR)/restore.log; echo "l8_handoff_fault: the read-back of the real views failed"; exit 1; }
	@echo "l8_handoff_fault: read-back of the real views passes again"

# Closed clock gates in shift
# Scan shift is timed flat at SS with the clock gates' libraries as read, which pass no rising
# edge, into a copy of the work folder. The copy then takes back the real arrivals and port
# times, so that its top SDC is neither rebuilt nor compared against the faulty session.
L8_SHIFT_FAULT_DIR := $(L8_HANDOFF_DIR)/shift_fault
L8_SHIFT_FAULT_MAKE = $(L8_HANDOFF_MAKE) HANDOFF_WORK=$(L8_SHIFT_FAULT_DIR)

l8_handoff_shift_fault: l8_handoff
	@rm -rf $(L8_SHIFT_FAULT_DIR)
	@mkdir -p $(L8_SHIFT_FAULT_DIR)
	cp -p $(L8_HANDOFF_DIR)/work/*.* $(L8_SHIFT_FAULT_DIR)/
	rm $(L8_SHIFT_FAULT_DIR)/ports_scan_shift_ss.tsv
	HANDOFF_GATES_AS_READ=1 $(L8_SHIFT_FAULT_MAKE) $(L8_SHIFT_FAULT_DIR)/ports_scan_shift_ss.tsv
	cp -p $(L8_HANDOFF_DIR)/work/arrivals_scan_shift_ss.tsv $(L8_HANDOFF_DIR)/work/block_times_scan_shift_ss.tsv \
	  $(L8_SHIFT_FAULT_DIR)/
	@if $(L8_SHIFT_FAULT_MAKE) handoff > $(L8_SHIFT_FAULT_DIR)/check.log 2>&1; then \
	  echo "l8_handoff_shift_fault: the closed clock gates were not caught"; exit 1; \
	elif grep -q '^check_handoff: FAIL flat scan_shift ss: .* register clock pins clocked' $(L8_SHIFT_FAULT_DIR)/check.log \
	  && grep -q '^check_handoff: FAIL top scan_shift ss: .* has no path flat' $(L8_SHIFT_FAULT_DIR)/check.log; then \
	  echo "l8_handoff_shift_fault: closed clock gates caught:"; grep '^check_handoff: FAIL' $(L8_SHIFT_FAULT_DIR)/check.log; \
	else \
	  tail -20 $(L8_SHIFT_FAULT_DIR)/check.log; echo "l8_handoff_shift_fault: the check failed for another reason"; exit 1; \
	fi
