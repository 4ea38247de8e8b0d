# Whole-die DRC, one window of 10 um at a time

DRC_DECK    ?= $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_STOCK   ?= build/signoff/* build/drc_windows/*
DRC_JOBS    ?= 6
DRC_MARGIN  ?= 2
DRC_DIE_GDS ?= $(FINAL_DIR)/$(DESIGN).gds
DRC_DIE_DEF ?= $(DRC_DIE_GDS:.gds=.def)
DRC_DIE_OUT ?= build/drc_die/$(LEVEL)
DRC_TILES   := $(PYTHON_EXE) checks/drc_tiles.py

# Sign-off's drc check lists only the stock rules that its own draw of windows meets,
# so each whole-die run first has sign-off draw more windows of the same layout.
DRC_CONFIG    ?= signoff/twm.toml
DRC_SEEDS     ?= 1 2 3 4
DRC_SEED_JOBS ?= 3
DRC_SEED_OUT  ?= build/drc_windows/$(notdir $(DRC_DIE_OUT))

.PHONY: drc-die drc-die-eco drc-die-compact drc-die-1g drc-die-lp drc-die-rf64 drc-die-fails

# Cut the clips, run the deck on each, judge the markers in each window.
# The layout is never a prerequisite, so that no stage of the flow is rebuilt.
drc-die:
	@test -f $(DRC_DIE_GDS) || { echo "drc-die: FAIL, no layout $(DRC_DIE_GDS)"; exit 1; }
	@test -f $(DRC_DIE_DEF) || { echo "drc-die: FAIL, no DEF $(DRC_DIE_DEF) for the die area"; exit 1; }
	@test -f $(DRC_DECK) || { echo "drc-die: FAIL, no deck $(DRC_DECK)"; exit 1; }
	$(DRC_TILES) cut --gds $(DRC_DIE_GDS) --def $(DRC_DIE_DEF) --out $(DRC_DIE_OUT) --margin $(DRC_MARGIN)
	$(DRC_TILES) run --deck $(DRC_DECK) --out $(DRC_DIE_OUT) --jobs $(DRC_JOBS)
	@test -f $(DRC_CONFIG) || { echo "drc-die: FAIL, no sign-off configuration $(DRC_CONFIG)"; exit 1; }
	@pids=""; for seed in $(DRC_SEEDS); do \
	    signoff run $(DRC_CONFIG) --only drc --seed $$seed -j $(DRC_SEED_JOBS) --out $(DRC_SEED_OUT)_$$seed \
	        > $(DRC_DIE_OUT)/seed_$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for seed in $(DRC_SEEDS); do \
	    grep -q '^PASS  drc' $(DRC_DIE_OUT)/seed_$$seed.log || { tail -20 $(DRC_DIE_OUT)/seed_$$seed.log; failed=1; }; \
	    echo "drc-die: sign-off's drc check with --seed $$seed: $$(grep -E '^(PASS|FAIL)  drc' $(DRC_DIE_OUT)/seed_$$seed.log)"; \
	done; \
	[ $$failed -eq 0 ] || { echo "drc-die: FAIL, sign-off's drc check did not pass on every seeded draw ($(DRC_CONFIG))"; exit 1; }
	$(DRC_TILES) judge --out $(DRC_DIE_OUT) --stock $(DRC_STOCK)

drc-die-eco:
	@$(MAKE) --no-print-directory drc-die DRC_DIE_GDS=$(ECO_FINAL_DIR)/$(DESIGN).gds DRC_DIE_OUT=build/drc_die/eco DRC_CONFIG=signoff/twm_eco.toml

drc-die-compact:
	@$(MAKE) --no-print-directory drc-die DRC_DIE_GDS=build/compact/final/$(DESIGN).gds DRC_DIE_OUT=build/drc_die/compact DRC_CONFIG=signoff/twm_compact.toml

drc-die-1g:
	@$(MAKE) --no-print-directory drc-die DRC_DIE_GDS=build/1g/final/$(DESIGN).gds DRC_DIE_OUT=build/drc_die/1g DRC_CONFIG=signoff/twm_1g.toml

drc-die-lp:
	@$(MAKE) --no-print-directory drc-die DRC_DIE_GDS=build/lp/final/$(DESIGN).gds DRC_DIE_OUT=build/drc_die/lp DRC_CONFIG=signoff/twm_lp.toml

drc-die-rf64:
	@$(MAKE) --no-print-directory drc-die DRC_DIE_GDS=build/rf64/final/$(DESIGN).gds DRC_DIE_OUT=build/drc_die/rf64 DRC_CONFIG=signoff/twm_rf64.toml

# Plant a corner-to-corner M2 spacing error in one clip of the base layout,
# and show that the judgement fails on that rule
DRC_FAILS_OUT    := build/drc_die/fails
DRC_FAILS_WINDOW := x09_y04
drc-die-fails:
	@test -f $(DRC_DIE_GDS) || { echo "drc-die-fails: FAIL, no layout $(DRC_DIE_GDS)"; exit 1; }
	$(DRC_TILES) cut --gds $(DRC_DIE_GDS) --def $(DRC_DIE_DEF) --out $(DRC_FAILS_OUT) --margin $(DRC_MARGIN) --only $(DRC_FAILS_WINDOW)
	$(PYTHON_EXE) tests/cases/drc_spacing.py $(DRC_FAILS_OUT)/clips/$(DRC_FAILS_WINDOW).gds \
	    --window $$(awk -F'\t' '$$1 == "$(DRC_FAILS_WINDOW)" {print $$2, $$3, $$4, $$5}' $(DRC_FAILS_OUT)/windows.tsv)
	$(DRC_TILES) run --deck $(DRC_DECK) --out $(DRC_FAILS_OUT) --jobs 1
	@if $(DRC_TILES) judge --out $(DRC_FAILS_OUT) --stock $(DRC_STOCK); then \
	    echo "drc-die-fails: FAIL, the planted spacing error passed"; exit 1; fi
	@grep -q '^M2.S.6 .* $(DRC_FAILS_WINDOW)$$' $(DRC_FAILS_OUT)/judged.txt || \
	    { echo "drc-die-fails: FAIL, the judgement failed without the planted M2.S.6 marker"; exit 1; }
	@test $$(wc -l < $(DRC_FAILS_OUT)/judged.txt) -eq 1 || \
	    { echo "drc-die-fails: FAIL, judged markers other than the planted one"; exit 1; }
	@echo "drc-die-fails: pass, the planted M2.S.6 marker failed the judgement"
