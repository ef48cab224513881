# The four-lane block as released
# Releases 1.4 and 1.5 must rebuild from the head of the repository byte for byte. ECO 2's
# frozen check compares its layout with whatever make rebuilds as release 1.4, so the rebuilt
# routed DEFs are compared here with the digests that the release runs recorded.
RELEASED_CHECK = $(PYTHON) scripts/check_released.py --table flow/released_layouts.tsv

.PHONY: check_released check_released_fault

check_released:
	$(RELEASED_CHECK)

# The check must fail on a DEF that differs from the released one: one instance of a copy of
# release 1.4's DEF is moved by one site.
RELEASED_FAULT := build/released_fault

check_released_fault:
	@test -f $(FINAL_DEF) || { echo "check_released: $(FINAL_DEF) is missing; build release 1.4 first"; exit 1; }
	@rm -rf $(RELEASED_FAULT) && mkdir -p $(RELEASED_FAULT)
	@awk '!done && /^ *- .* \+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ { match($$0, /\( [0-9]+ /); \
	  x = substr($$0, RSTART + 2, RLENGTH - 3) + 54; $$0 = substr($$0, 1, RSTART + 1) x substr($$0, RSTART + RLENGTH - 1); \
	  done = 1 } { print }' $(FINAL_DEF) > $(RELEASED_FAULT)/rake_slice.def
	@cmp -s $(FINAL_DEF) $(RELEASED_FAULT)/rake_slice.def && { echo "check_released: the fault changed nothing"; exit 1; } || true
	@if $(RELEASED_CHECK) --release 1.4 --def 1.4=$(RELEASED_FAULT)/rake_slice.def > $(RELEASED_FAULT)/check.log 2>&1; then \
	  echo "check_released: an instance moved by one site was not caught"; exit 1; \
	elif grep -q "FAIL release 1.4" $(RELEASED_FAULT)/check.log; then \
	  echo "check_released: an instance moved by one site caught: $$(grep -m1 'FAIL release' $(RELEASED_FAULT)/check.log)"; \
	else \
	  cat $(RELEASED_FAULT)/check.log; echo "check_released: the faulty run failed for another reason"; exit 1; \
	fi
