# The four-lane block as released
# Releases 1.4 and 1.5 must rebuild from the head of the repository byte for byte. ECO 2's
# frozen check compares its layout with whatever make rebuilds as release 1.4, so the rebuilt
# routed DEFs are compared here with the digests that the release runs recorded. The table
# may hold other blocks' layouts too; this target compares the four-lane ones.
RELEASED_CHECK = $(PYTHON) scripts/check_released.py --table flow/released_layouts.tsv

.PHONY: check_released check_released_fault

check_released:
	$(RELEASED_CHECK) --release 1.4 --release 1.5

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

# The derivative's routed layout against release 1.6's
# Release 1.6 named the derivative's design rake_slice, and the layout that make builds now
# names it rake_slice_l2, so the DEF and GDS are compared with the design name and the GDS
# dates masked (scripts/layout_digest.py). Release 1.7 also gives the derivative's own vias
# its name as a prefix (VIA_PREFIX in l2/layout.mk), which release 1.6's vias lack, so that
# prefix is taken out of the new files before the digest. Release 1.7's routed DEF is then
# compared byte for byte with the one that its release run recorded.
LAYOUT_DIGEST       = $(PYTHON) scripts/layout_digest.py
L2_RELEASED_TABLE  := flow/released_masked.tsv
L2_DESIGN_NAME     ?= rake_slice_l2
L2_RELEASED_DEF    := build/l2/flow/final/rake_slice_l2.def
L2_RELEASED_GDS    := build/l2/flow/final/rake_slice_l2.gds
L2_RELEASED_CHECK   = $(LAYOUT_DIGEST) check --table $(L2_RELEASED_TABLE) --release 1.6 --name $(L2_DESIGN_NAME) \
                      --via-prefix $(L2_DESIGN_NAME)_

.PHONY: check_released_l2 check_released_l2_fault released_l2_table

check_released_l2:
	$(L2_RELEASED_CHECK)
	$(RELEASED_CHECK) --release 1.7

# Written once from a build of release 1.6's commit: RELEASE_BUILD is that build folder.
released_l2_table:
	@test -n "$(RELEASE_BUILD)" || { echo "released_l2_table: set RELEASE_BUILD to a build folder of release 1.6's commit"; exit 1; }
	@test "$$(sha256sum < $(RELEASE_BUILD)/l2/flow/final/rake_slice.def | cut -c1-64)" = \
	  598e4e6d653a737c88a12d606ac81c59c9d80deecf01df324656ff817526e683 \
	  || { echo "released_l2_table: $(RELEASE_BUILD) does not hold release 1.6's routed DEF"; exit 1; }
	sed -n '/^#/p' $(L2_RELEASED_TABLE) > $(L2_RELEASED_TABLE).new
	$(LAYOUT_DIGEST) table --release 1.6 --name rake_slice --note "release run 38, commit c455681" \
	  $(RELEASE_BUILD)/l2/flow/final/rake_slice.def=$(L2_RELEASED_DEF) \
	  $(RELEASE_BUILD)/l2/flow/final/rake_slice.gds=$(L2_RELEASED_GDS) >> $(L2_RELEASED_TABLE).new
	mv $(L2_RELEASED_TABLE).new $(L2_RELEASED_TABLE)

# The check must fail on a DEF with one instance moved by one site and on a GDS with one
# boundary point moved by one database unit.
L2_RELEASED_FAULT := build/released_fault/l2

check_released_l2_fault:
	@rm -rf $(L2_RELEASED_FAULT) && mkdir -p $(L2_RELEASED_FAULT)
	@$(foreach file,$(L2_RELEASED_DEF) $(L2_RELEASED_GDS),$(LAYOUT_DIGEST) plant $(file) $(L2_RELEASED_FAULT)/$(notdir $(file)) && \
	  if $(L2_RELEASED_CHECK) --file $(file)=$(L2_RELEASED_FAULT)/$(notdir $(file)) > $(L2_RELEASED_FAULT)/$(notdir $(file)).log 2>&1; then \
	    echo "check_released_l2: the fault in $(notdir $(file)) was not caught"; exit 1; \
	  elif grep -q "FAIL release 1.6: $(L2_RELEASED_FAULT)/$(notdir $(file)) has masked" $(L2_RELEASED_FAULT)/$(notdir $(file)).log; then \
	    echo "check_released_l2: fault caught: $$(grep -m1 'FAIL release' $(L2_RELEASED_FAULT)/$(notdir $(file)).log)"; \
	  else \
	    cat $(L2_RELEASED_FAULT)/$(notdir $(file)).log; echo "check_released_l2: the faulty run failed for another reason"; exit 1; \
	  fi;)

# The four-lane block's hand-off views against those of a build of release 1.5's commit
# The shared hand-off rules serve both blocks, so the views that make eco2_handoff writes are
# compared with release 1.5's: every file by SHA-256, the GDS with its dates masked.
VIEWS_RELEASED_TABLE := flow/released_views.tsv
VIEWS_RELEASED_CHECK  = $(LAYOUT_DIGEST) check --table $(VIEWS_RELEASED_TABLE) --release 1.5 --release 1.7
VIEWS_RELEASED_DIR   := build/handoff/eco2
VIEWS_RELEASED_NAMES := rake_slice.def rake_slice.gds rake_slice.lef rake_slice.v pin_order.tcl cell_list.txt \
                        rake_slice_ss.spef rake_slice_ff.spef \
                        $(foreach view,rake_slice rake_slice_1228 rake_slice_scan_shift,$(view)_ss.lib $(view)_ff.lib) \
                        $(foreach mode,func 1228_func scan_shift,rake_slice_$(mode).sdc rake_slice_$(mode)_top.sdc)

.PHONY: check_released_views check_released_views_fault released_views_table released_views_change

check_released_views:
	$(VIEWS_RELEASED_CHECK)

# Written once from a build of release 1.5's commit with its make eco2_handoff: RELEASE_BUILD
# is that build folder.
released_views_table:
	@test -n "$(RELEASE_BUILD)" || { echo "released_views_table: set RELEASE_BUILD to a build folder of release 1.5's commit"; exit 1; }
	@test "$$(sha256sum < $(RELEASE_BUILD)/handoff/eco2/rake_slice.def | cut -c1-64)" = \
	  dc2cff05fd0dd7aeebaad4b0b7dab52d5888bc418798566a6cd2ec58110f1e6b \
	  || { echo "released_views_table: $(RELEASE_BUILD) does not hold release 1.5's views"; exit 1; }
	sed -n '/^#/p' $(VIEWS_RELEASED_TABLE) > $(VIEWS_RELEASED_TABLE).new
	$(LAYOUT_DIGEST) table --release 1.5 --name rake_slice --note "make eco2_handoff at commit 85e1eeb" \
	  $(foreach name,$(VIEWS_RELEASED_NAMES),$(RELEASE_BUILD)/handoff/eco2/$(name)=$(VIEWS_RELEASED_DIR)/$(name)) \
	  >> $(VIEWS_RELEASED_TABLE).new
	mv $(VIEWS_RELEASED_TABLE).new $(VIEWS_RELEASED_TABLE)

# A view that release 1.7 writes otherwise, on purpose, gets a row of its own, written from the
# views that make eco2_handoff wrote at release 1.7's commit, which the check then takes in
# place of release 1.5's row. VIEW is the file's name and NOTE the reason.
released_views_change:
	@test -n "$(VIEW)" -a -n "$(NOTE)" || { echo "released_views_change: set VIEW and NOTE"; exit 1; }
	@! grep -q "^1.7	$(VIEWS_RELEASED_DIR)/$(VIEW)	" $(VIEWS_RELEASED_TABLE) \
	  || { echo "released_views_change: $(VIEW) has a release 1.7 row already"; exit 1; }
	$(LAYOUT_DIGEST) table --release 1.7 --name rake_slice --note "$(NOTE)" \
	  $(VIEWS_RELEASED_DIR)/$(VIEW)=$(VIEWS_RELEASED_DIR)/$(VIEW) >> $(VIEWS_RELEASED_TABLE)

# The check must fail on a timing view with one byte changed.
VIEWS_RELEASED_FAULT := build/released_fault/views

check_released_views_fault:
	@rm -rf $(VIEWS_RELEASED_FAULT) && mkdir -p $(VIEWS_RELEASED_FAULT)
	@$(LAYOUT_DIGEST) plant $(VIEWS_RELEASED_DIR)/rake_slice_ff.lib $(VIEWS_RELEASED_FAULT)/rake_slice_ff.lib
	@if $(VIEWS_RELEASED_CHECK) --file $(VIEWS_RELEASED_DIR)/rake_slice_ff.lib=$(VIEWS_RELEASED_FAULT)/rake_slice_ff.lib \
	    > $(VIEWS_RELEASED_FAULT)/check.log 2>&1; then \
	  echo "check_released_views: the changed view was not caught"; exit 1; \
	elif grep -q "FAIL release 1.5: $(VIEWS_RELEASED_FAULT)/rake_slice_ff.lib has masked" $(VIEWS_RELEASED_FAULT)/check.log; then \
	  echo "check_released_views: fault caught: $$(grep -m1 'FAIL release' $(VIEWS_RELEASED_FAULT)/check.log)"; \
	else \
	  cat $(VIEWS_RELEASED_FAULT)/check.log; echo "check_released_views: the faulty run failed for another reason"; exit 1; \
	fi

# The derivative's hand-off views against those of a build of release 1.7's commit
# The views that make l2_handoff writes are compared with release 1.7's: every file by SHA-256,
# the GDS with its dates masked and the DEF with its DESIGN statement masked. The design name
# stays rake_slice_l2.
L2_VIEWS_RELEASED_TABLE := flow/released_views_l2.tsv
L2_VIEWS_RELEASED_CHECK  = $(LAYOUT_DIGEST) check --table $(L2_VIEWS_RELEASED_TABLE) --release 1.7
L2_VIEWS_RELEASED_DIR   := build/handoff/l2
L2_VIEWS_RELEASED_NAMES := rake_slice_l2.def rake_slice_l2.gds rake_slice_l2.lef rake_slice_l2.v pin_order.tcl cell_list.txt \
                           rake_slice_l2_ss.spef rake_slice_l2_ff.spef \
                           $(foreach view,rake_slice_l2 rake_slice_l2_scan_shift,$(view)_ss.lib $(view)_ff.lib) \
                           $(foreach mode,func scan_shift,rake_slice_l2_$(mode).sdc rake_slice_l2_$(mode)_top.sdc)

.PHONY: check_released_views_l2 check_released_views_l2_fault released_views_l2_table

check_released_views_l2:
	$(L2_VIEWS_RELEASED_CHECK)

# Written once from a build of release 1.7's commit with its make l2_layout l2_handoff:
# RELEASE_BUILD is that build folder.
released_views_l2_table:
	@test -n "$(RELEASE_BUILD)" || { echo "released_views_l2_table: set RELEASE_BUILD to a build folder of release 1.7's commit"; exit 1; }
	@test "$$(sha256sum < $(RELEASE_BUILD)/l2/flow/final/rake_slice_l2.def | cut -c1-64)" = \
	  2b24aeef3bbf1773bec369e7921d173e07d6b80e834c3aa23567543ebd699020 \
	  || { echo "released_views_l2_table: $(RELEASE_BUILD) does not hold release 1.7's routed DEF"; exit 1; }
	sed -n '/^#/p' $(L2_VIEWS_RELEASED_TABLE) > $(L2_VIEWS_RELEASED_TABLE).new
	$(LAYOUT_DIGEST) table --release 1.7 --name rake_slice_l2 --note "make l2_handoff at commit 11b1223" \
	  $(foreach name,$(L2_VIEWS_RELEASED_NAMES),$(RELEASE_BUILD)/handoff/l2/$(name)=$(L2_VIEWS_RELEASED_DIR)/$(name)) \
	  >> $(L2_VIEWS_RELEASED_TABLE).new
	mv $(L2_VIEWS_RELEASED_TABLE).new $(L2_VIEWS_RELEASED_TABLE)

# The check must fail on a timing view with one byte changed.
L2_VIEWS_RELEASED_FAULT := build/released_fault/views_l2

check_released_views_l2_fault:
	@rm -rf $(L2_VIEWS_RELEASED_FAULT) && mkdir -p $(L2_VIEWS_RELEASED_FAULT)
	@$(LAYOUT_DIGEST) plant $(L2_VIEWS_RELEASED_DIR)/rake_slice_l2_ff.lib $(L2_VIEWS_RELEASED_FAULT)/rake_slice_l2_ff.lib
	@if $(L2_VIEWS_RELEASED_CHECK) --file $(L2_VIEWS_RELEASED_DIR)/rake_slice_l2_ff.lib=$(L2_VIEWS_RELEASED_FAULT)/rake_slice_l2_ff.lib \
	    > $(L2_VIEWS_RELEASED_FAULT)/check.log 2>&1; then \
	  echo "check_released_views_l2: the changed view was not caught"; exit 1; \
	elif grep -q "FAIL release 1.7: $(L2_VIEWS_RELEASED_FAULT)/rake_slice_l2_ff.lib has masked" $(L2_VIEWS_RELEASED_FAULT)/check.log; then \
	  echo "check_released_views_l2: fault caught: $$(grep -m1 'FAIL release' $(L2_VIEWS_RELEASED_FAULT)/check.log)"; \
	else \
	  cat $(L2_VIEWS_RELEASED_FAULT)/check.log; echo "check_released_views_l2: the faulty run failed for another reason"; exit 1; \
	fi
