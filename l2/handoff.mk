# rake_slice_l2 hand-off views

L2_HANDOFF_DIR := $(CURDIR)/build/handoff/l2
L2_MACROS      := $(sort $(shell awk -F '\t' '$$1 !~ /^(#|master$$)/ { print $$1 }' l2/flow/memories.tsv))

# The four-lane rules run in the derivative's inner make, so that they read its final layout,
# stamps, register file view and cell list. The derivative is signed off at 1.06 GHz only, so
# it has views of the functional and scan shift modes and none of the 1.2288 GHz grade.
L2_HANDOFF_MAKE = $(L2_MAKE) HANDOFF_DIR=$(L2_HANDOFF_DIR) HANDOFF_MODES="func scan_shift" \
                  HANDOFF_VIEW_func=$(L2_TOP) HANDOFF_VIEW_scan_shift=$(L2_TOP)_scan_shift \
                  HANDOFF_MACROS="$(L2_MACROS)" HANDOFF_COMMAND="make l2_handoff"

.PHONY: l2_handoff l2_handoff_fault

# Views of the final layout as it stands, checked at every signal port
l2_handoff:
	@test -f $(L2_FINAL) -a -f $(L2_GDS) || { echo "l2_handoff: no derivative layout in $(L2_FLOW)/final; make signoff_l2 builds it"; exit 1; }
	@test -n "$(L2_MACROS)" || { echo "l2_handoff: no memory masters in l2/flow/memories.tsv"; exit 1; }
	@$(L2_HANDOFF_MAKE) handoff

# The check must fail on a copy of the SS functional view whose setup arc at pkt_tvalid is
# 15 ps later, just past the tolerance. The read-back then runs again on the real view.
L2_FAULT_DIR := $(L2_HANDOFF_DIR)/work/fault
L2_FAULT_LIB := $(L2_FAULT_DIR)/rake_slice_l2_ss.lib

l2_handoff_fault: l2_handoff
	@mkdir -p $(L2_FAULT_DIR)
	$(PYTHON) scripts/shift_arc.py --lib $(L2_HANDOFF_DIR)/rake_slice_l2_ss.lib --pin pkt_tvalid --type setup_rising \
	  --shift 15 --out $(L2_FAULT_LIB)
	@if $(L2_HANDOFF_MAKE) handoff HANDOFF_CHECK_LIB_func_ss=$(L2_FAULT_LIB) > $(L2_FAULT_DIR)/check.log 2>&1; then \
	  echo "l2_handoff_fault: the shifted arc was not caught"; exit 1; \
	elif grep -q '^check_handoff: FAIL view func ss: setup at pkt_tvalid ' $(L2_FAULT_DIR)/check.log; then \
	  echo "l2_handoff_fault: shifted arc caught:"; grep '^check_handoff: FAIL' $(L2_FAULT_DIR)/check.log; \
	else \
	  tail -20 $(L2_FAULT_DIR)/check.log; echo "l2_handoff_fault: the check failed for another reason"; exit 1; \
	fi
	@$(L2_HANDOFF_MAKE) handoff > $(L2_FAULT_DIR)/restore.log 2>&1 \
	  || { tail -20 $(L2_FAULT_DIR)/restore.log; echo "l2_handoff_fault: the read-back of the real views failed"; exit 1; }
	@echo "l2_handoff_fault: read-back of the real views passes again"

# The check must also fail on scan shift timed flat with the clock gates' libraries as read,
# in which no rising edge passes the gates. That session runs at SS into a copy of the work
# folder, which then takes back the real arrivals and port times, so that the top SDC is
# neither rebuilt nor compared against the old session.
L2_SHIFT_FAULT_DIR := $(L2_HANDOFF_DIR)/shift_fault
L2_SHIFT_FAULT_MAKE = $(L2_HANDOFF_MAKE) HANDOFF_WORK=$(L2_SHIFT_FAULT_DIR)

.PHONY: l2_handoff_shift_fault
l2_handoff_shift_fault: l2_handoff
	@rm -rf $(L2_SHIFT_FAULT_DIR)
	@mkdir -p $(L2_SHIFT_FAULT_DIR)
	cp -p $(L2_HANDOFF_DIR)/work/*.* $(L2_SHIFT_FAULT_DIR)/
	rm $(L2_SHIFT_FAULT_DIR)/ports_scan_shift_ss.tsv
	HANDOFF_GATES_AS_READ=1 $(L2_SHIFT_FAULT_MAKE) $(L2_SHIFT_FAULT_DIR)/ports_scan_shift_ss.tsv
	cp -p $(L2_HANDOFF_DIR)/work/arrivals_scan_shift_ss.tsv $(L2_HANDOFF_DIR)/work/block_times_scan_shift_ss.tsv \
	  $(L2_SHIFT_FAULT_DIR)/
	@if $(L2_SHIFT_FAULT_MAKE) handoff > $(L2_SHIFT_FAULT_DIR)/check.log 2>&1; then \
	  echo "l2_handoff_shift_fault: the closed clock gates were not caught"; exit 1; \
	elif grep -q '^check_handoff: FAIL flat scan_shift ss: .* register clock pins clocked' $(L2_SHIFT_FAULT_DIR)/check.log \
	  && grep -q '^check_handoff: FAIL top scan_shift ss: .* has no path flat' $(L2_SHIFT_FAULT_DIR)/check.log; then \
	  echo "l2_handoff_shift_fault: closed clock gates caught:"; grep '^check_handoff: FAIL' $(L2_SHIFT_FAULT_DIR)/check.log; \
	else \
	  tail -20 $(L2_SHIFT_FAULT_DIR)/check.log; echo "l2_handoff_shift_fault: the check failed for another reason"; exit 1; \
	fi
