# Project checks of the layout and scan chains

CHECKS_OUT    := $(if $(filter base,$(LEVEL)),build/checks,$(BUILD)/checks)
FINAL_DIR     ?= $(BUILD)/final

# Judge the routed layout once it exists, else the placed one
CHECK_STAGE   ?= $(if $(wildcard $(FINAL_DIR)/$(DESIGN).def),$(FINAL_DIR),$(PLACE_DIR))
CHECK_DEF     ?= $(CHECK_STAGE)/$(DESIGN).def
CHECK_NETLIST ?= $(CHECK_STAGE)/$(DESIGN).v
START_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
CHECK_LEFS    := $(CELL_LEFS) $(MACRO_LEFS)
PIN_ORDER     ?= $(if $(filter base 1g lp,$(LEVEL)),signoff/pins.csv,signoff/pins_$(LEVEL).csv)

# A derivative keeps the base's pin order, and its outline check takes the
# starting utilization that its own settings plan
SAME_ORDER    ?= $(if $(filter base 1g lp,$(LEVEL)),,signoff/pins.csv)
PLAN_UTILIZATION ?= $(shell awk '$$1 == "set" && $$2 == "flow(utilization)" {value = $$3} END {print 100 * value}' flow/settings.tcl $(LEVEL_SETTINGS))
SCAN_OUT      ?= $(CHECKS_OUT)/scan
SIM_VERILATE  ?= verilator

# Further checks of the Makefile, run by own-checks where they are defined.
# They run on the layout as it stands, because their prerequisites would
# otherwise rebuild any stale stage of the flow.
MORE_CHECKS   ?= clock-report xcheck derate-report $(if $(filter 1g lp rf64,$(LEVEL)),timing-groups) $(if $(filter lp rf64,$(LEVEL)),macro-clocks) \
	$(if $(filter rf64,$(LEVEL)),rf64-wrapper)
KEEP_BUILT     = $(addprefix -o ,$(wildcard $(BUILD)/*/$(DESIGN).odb $(BUILD)/*/$(DESIGN).gds $(SYNTH_DIR)/$(DESIGN).v))

OWN_CHECKS    := check-scan check-vt check-outline check-pins $(if $(filter lp rf64,$(LEVEL)),check-spares)
CHECK_CASES   := $(addsuffix -fails,$(OWN_CHECKS)) clock-report-fails derate-report-fails $(if $(filter base 1g lp,$(LEVEL)),,check-pins-order-fails) \
	$(if $(filter 1g lp,$(LEVEL)),pins-recorded-fails) $(if $(filter 1g lp rf64,$(LEVEL)),timing-groups-fails) \
	$(if $(filter lp rf64,$(LEVEL)),macro-clocks-fails) $(if $(filter rf64,$(LEVEL)),rf64-wrapper-fails)
RECURSE        = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks check-cases pin-order $(OWN_CHECKS) $(CHECK_CASES) check-supply check-supply-fails check-pins-order-fails \
	check-spares check-spares-fails

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	    echo "own-checks: $$target"; \
	    $(RECURSE) $$target || failed="$$failed $$target"; \
	done; \
	for target in $(MORE_CHECKS); do \
	    if $(RECURSE) -pRrq : 2>/dev/null | grep -q "^$$target:"; then \
	        echo "own-checks: $$target"; \
	        $(RECURSE) $(KEEP_BUILT) $$target || failed="$$failed $$target"; \
	    else \
	        echo "own-checks: $$target is not defined, left out"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL in$$failed"; exit 1; fi; \
	echo "own-checks: pass"

# Show that each check fails on its bad case
check-cases:
	@failed=""; \
	for target in $(CHECK_CASES); do $(RECURSE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "check-cases: FAIL in$$failed"; exit 1; fi; \
	echo "check-cases: pass, every check failed on its bad case"

# ---- Scan shift through every chain ----

# Cell models from the slow-corner Liberty. Liberty gives the ICG cell no
# function, so its model is kept in checks/models.
$(CHECKS_OUT)/cells.v: $(SS_LIBS)
	@mkdir -p $(@D)
	@echo "scan: cell models from $(words $(SS_LIBS)) Liberty files"
	@yosys -q -l $(CHECKS_OUT)/cells.log -p "$(foreach lib,$(SS_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	    > /dev/null || { tail -5 $(CHECKS_OUT)/cells.log; exit 1; }

# Drop the taps and fill, which have no ports and no model, then trace, build and shift
SCAN_MACRO_MODELS ?= rtl/macros/*.v $(if $(filter rf64,$(LEVEL)),rtl_rf64/fakeregfile_64x64.v)
check-scan: $(CHECK_NETLIST) $(CHECKS_OUT)/cells.v
	@mkdir -p $(SCAN_OUT)
	@echo "scan: netlist $(CHECK_NETLIST)"
	@sed -E '/^ *[A-Za-z_][A-Za-z0-9_]* [^ ]+ \(\);$$/d' $(CHECK_NETLIST) > $(SCAN_OUT)/netlist.v
	@python3 checks/scan_chains.py $(SCAN_OUT)/netlist.v -o $(SCAN_OUT)/chains.svh
	@# Give every clock-gate size in the netlist the one model, since layout resizes the gates
	@rm -f $(SCAN_OUT)/model_*.v; for cell in $$(grep -oE '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' $(SCAN_OUT)/netlist.v | sort -u); do \
	    sed "s/ICGx1_ASAP7_75t_R/$$cell/" checks/models/ICGx1_ASAP7_75t_R.v > $(SCAN_OUT)/model_$$cell.v; echo "scan: clock gate model $$cell"; done
	@echo "scan: building the shift testbench, log in $(SCAN_OUT)/build.log"
	@rm -rf $(SCAN_OUT)/obj
	@$(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(THREADS) \
	    --top-module scan_shift_tb -o scan_shift -Mdir $(SCAN_OUT)/obj -I$(SCAN_OUT) \
	    checks/scan_shift_tb.sv $(SCAN_OUT)/netlist.v $(CHECKS_OUT)/cells.v $(SCAN_OUT)/model_*.v $(SCAN_MACRO_MODELS) \
	    > $(SCAN_OUT)/build.log 2>&1 || { grep -m 5 Error $(SCAN_OUT)/build.log; echo "scan shift: FAIL, the testbench did not build"; exit 1; }
	@$(SCAN_OUT)/obj/scan_shift +verilator+rand+reset+2 > $(SCAN_OUT)/sim.log 2>&1; status=$$?; \
	grep -E '^(scan|\[)' $(SCAN_OUT)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift: pass' $(SCAN_OUT)/sim.log; then echo "scan shift: FAIL, log in $(SCAN_OUT)/sim.log"; exit 1; fi

SCAN_CASES := $(wildcard tests/cases/scan_*.sed)
check-scan-fails: $(CHECK_NETLIST)
	@for case in $(SCAN_CASES); do \
	    name=$$(basename $$case .sed); \
	    mkdir -p $(CHECKS_OUT)/cases/$$name; \
	    sed -f $$case $(CHECK_NETLIST) > $(CHECKS_OUT)/cases/$$name/$(DESIGN).v; \
	    if cmp -s $(CHECK_NETLIST) $(CHECKS_OUT)/cases/$$name/$(DESIGN).v; then echo "check-scan-fails: $$name changed nothing"; exit 1; fi; \
	    echo "check-scan-fails: $$name"; \
	    if $(RECURSE) check-scan CHECK_NETLIST=$(CHECKS_OUT)/cases/$$name/$(DESIGN).v SCAN_OUT=$(CHECKS_OUT)/cases/$$name \
	        > $(CHECKS_OUT)/cases/$$name/check.log 2>&1; then \
	        echo "check-scan-fails: FAIL, $$name passed"; exit 1; \
	    fi; \
	    grep -E 'FAIL|wrong bit' $(CHECKS_OUT)/cases/$$name/check.log; \
	done; \
	echo "check-scan-fails: pass, $(words $(SCAN_CASES)) bad cases failed"

# ---- Layout checks on the DEF, each with a bad copy made by its case ----

check-vt: $(CHECK_DEF)
	@python3 checks/vt_share.py $(CHECK_DEF) --lef $(CHECK_LEFS)

check-outline: $(CHECK_DEF) $(START_NETLIST)
	@python3 checks/outline.py $(CHECK_DEF) --netlist $(START_NETLIST) --lef $(CHECK_LEFS) --utilization $(PLAN_UTILIZATION)

check-pins: $(CHECK_DEF)
	@python3 checks/pins.py $(CHECK_DEF) --order $(PIN_ORDER) --ports doc/interface.rst $(if $(SAME_ORDER),--same-order $(SAME_ORDER))

# Supply wiring against the layout that a change started from
check-supply: $(CHECK_DEF)
	@test -n "$(SUPPLY_START)" || { echo "supply: FAIL, no start layout given in SUPPLY_START"; exit 1; }
	@python3 checks/supply_shapes.py $(SUPPLY_START) $(CHECK_DEF)

# Run check $(1) on a copy of the DEF changed by case $(2), which must fail
define expect_failure
	@mkdir -p $(CHECKS_OUT)/cases
	@sed -f tests/cases/$(2).sed $(CHECK_DEF) > $(CHECKS_OUT)/cases/$(2).def
	@if cmp -s $(CHECK_DEF) $(CHECKS_OUT)/cases/$(2).def; then echo "$(1)-fails: $(2) changed nothing"; exit 1; fi
	@echo "$(1)-fails: $(2)"
	@if $(RECURSE) $(1) CHECK_DEF=$(CHECKS_OUT)/cases/$(2).def > $(CHECKS_OUT)/cases/$(2).log 2>&1; then \
	    echo "$(1)-fails: FAIL, $(2) passed"; exit 1; fi
	@grep FAIL $(CHECKS_OUT)/cases/$(2).log
	@echo "$(1)-fails: pass, $(2) failed"
endef

check-vt-fails: $(CHECK_DEF)
	$(call expect_failure,check-vt,slvt_swapped)

check-outline-fails: $(CHECK_DEF)
	$(call expect_failure,check-outline,outline_stretched)

check-pins-fails: $(CHECK_DEF)
	$(call expect_failure,check-pins,pins_moved)

check-supply-fails: $(CHECK_DEF)
	$(call expect_failure,check-supply,strap_moved)

# A derivative's pins out of the base's order, with a pin-order file written
# from the bad layout itself, so that only the order comparison can fail
check-pins-order-fails: $(CHECK_DEF)
	@test -n "$(SAME_ORDER)" || { echo "check-pins-order-fails: FAIL, level $(LEVEL) keeps no other level's order"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/cases
	@sed -f tests/cases/pins_order_swapped.sed $(CHECK_DEF) > $(CHECKS_OUT)/cases/pins_order_swapped.def
	@if cmp -s $(CHECK_DEF) $(CHECKS_OUT)/cases/pins_order_swapped.def; then echo "check-pins-order-fails: pins_order_swapped changed nothing"; exit 1; fi
	@python3 checks/pin_order.py $(CHECKS_OUT)/cases/pins_order_swapped.def -o $(CHECKS_OUT)/cases/pins_order_swapped.csv > /dev/null
	@if $(RECURSE) check-pins CHECK_DEF=$(CHECKS_OUT)/cases/pins_order_swapped.def PIN_ORDER=$(CHECKS_OUT)/cases/pins_order_swapped.csv \
	    > $(CHECKS_OUT)/cases/pins_order_swapped.log 2>&1; then echo "check-pins-order-fails: FAIL, pins_order_swapped passed"; exit 1; fi
	@grep FAIL $(CHECKS_OUT)/cases/pins_order_swapped.log
	@echo "check-pins-order-fails: pass, pins_order_swapped failed"

# ---- Pin order for the neighbouring blocks ----

pin-order: $(CHECK_DEF)
	@python3 checks/pin_order.py $(CHECK_DEF) -o $(PIN_ORDER)

# ---- Spare cells of the low-power revision ----

SPARES_TABLE ?= $(CHECKS_OUT)/spares.rst
SPARES_CASES := spares_input_on_logic spares_output_to_logic spares_island_removed $(if $(filter rf64,$(LEVEL)),spares_bound_islands_removed spares_bound_simple_removed)

# The register-file derivative also holds the islands around the registers whose
# next state or loads the early-release change rewrites in the calendar's bound
# unit to the larger of what that unit's change needs on the low-power layout and
# on its own, by class of spare (BOUND_NEEDS). Within 40 um the and-or class falls
# short on the derivative's layout, so the reach is the feasibility table's next
# step, which the change's assignment takes for the unit.
BOUND_CHANGE := '^u_calendar\.u_bound\.(limit_end_q\[2\]|window_end)'
BOUND_REACH  := 60
BOUND_NEEDS  := and-or=44,simple=72,xor=2,flop=1
SPARES_NEAR ?= $(if $(filter rf64,$(LEVEL)),--near $(BOUND_CHANGE) $(BOUND_REACH) $(BOUND_NEEDS))
check-spares: $(CHECK_DEF)
	@mkdir -p $(dir $(SPARES_TABLE))
	@python3 checks/spares.py $(CHECK_DEF) --lef $(CHECK_LEFS) --table $(SPARES_TABLE) $(SPARES_NEAR)

# Each case names the failure that the check must report on its copy
check-spares-fails: $(CHECK_DEF)
	@mkdir -p $(CHECKS_OUT)/cases
	@for case in $(SPARES_CASES); do \
	    copy=$(CHECKS_OUT)/cases/$$case; \
	    echo "check-spares-fails: $$case"; \
	    SPARES_NEAR_PATTERN=$(BOUND_CHANGE) SPARES_NEAR_UM=$(BOUND_REACH) \
	    python3 tests/cases/$$case.py $(CHECK_DEF) $$copy.def --lef $(CHECK_LEFS) > $$copy.edit.log 2>&1 \
	        || { cat $$copy.edit.log; echo "check-spares-fails: FAIL, $$case could not be made"; exit 1; }; \
	    expect=$$(sed -n 's/^expect: //p' $$copy.edit.log); \
	    if [ -z "$$expect" ]; then echo "check-spares-fails: FAIL, $$case names no failure"; exit 1; fi; \
	    if $(RECURSE) check-spares CHECK_DEF=$$copy.def SPARES_TABLE=$$copy.rst > $$copy.log 2>&1; then \
	        echo "check-spares-fails: FAIL, $$case passed"; exit 1; fi; \
	    grep -F "SPARES FAIL" $$copy.log | grep -F -- "$$expect" \
	        || { grep FAIL $$copy.log; echo "check-spares-fails: FAIL, $$case did not fail on: $$expect"; exit 1; }; \
	done; \
	echo "check-spares-fails: pass, $(words $(SPARES_CASES)) bad cases failed"

# The islands after a metal-only change, against the layout that it started from
SPARES_START         ?= build/lp/final/$(DESIGN).def
SPARES_CHANGED_TABLE ?= $(CHECKS_OUT)/spares_changed.rst
SPARES_CHANGED_CASES := spares_unused_input_moved spares_used_output_unloaded spares_used_input_open \
	spares_register_renamed spares_renamed_flop_moved

.PHONY: check-spares-changed check-spares-changed-fails

check-spares-changed: $(CHECK_DEF) $(SPARES_START)
	@mkdir -p $(dir $(SPARES_CHANGED_TABLE))
	@python3 checks/spares.py $(CHECK_DEF) --start $(SPARES_START) --lef $(CHECK_LEFS) --table $(SPARES_CHANGED_TABLE)

# Each case edits the changed layout in CHECK_DEF and names one or more failures.
# Every failure that the check reports on its copy must carry one of the case's
# texts, and every text must be reported.
check-spares-changed-fails: $(CHECK_DEF) $(SPARES_START)
	@mkdir -p $(CHECKS_OUT)/cases
	@for case in $(SPARES_CHANGED_CASES); do \
	    copy=$(CHECKS_OUT)/cases/$$case; \
	    echo "check-spares-changed-fails: $$case"; \
	    python3 tests/cases/$$case.py $(CHECK_DEF) $$copy.def --start $(SPARES_START) --lef $(CHECK_LEFS) > $$copy.edit.log 2>&1 \
	        || { cat $$copy.edit.log; echo "check-spares-changed-fails: FAIL, $$case could not be made"; exit 1; }; \
	    sed -n 's/^expect: //p' $$copy.edit.log > $$copy.expect; \
	    if [ ! -s $$copy.expect ]; then echo "check-spares-changed-fails: FAIL, $$case names no failure"; exit 1; fi; \
	    if $(RECURSE) check-spares-changed CHECK_DEF=$$copy.def SPARES_CHANGED_TABLE=$$copy.rst > $$copy.log 2>&1; then \
	        echo "check-spares-changed-fails: FAIL, $$case passed"; exit 1; fi; \
	    grep -F "SPARES FAIL" $$copy.log | grep -v -F "SPARES FAIL: by check" > $$copy.failures; \
	    if [ ! -s $$copy.failures ] || grep -q -v -F -f $$copy.expect $$copy.failures; then \
	        cat $$copy.failures; echo "check-spares-changed-fails: FAIL, $$case reported a failure that it does not name"; exit 1; fi; \
	    while IFS= read -r text; do \
	        grep -q -F -- "$$text" $$copy.failures \
	            || { cat $$copy.failures; echo "check-spares-changed-fails: FAIL, $$case did not fail on: $$text"; exit 1; }; \
	    done < $$copy.expect; \
	    cat $$copy.failures; \
	done; \
	echo "check-spares-changed-fails: pass, $(words $(SPARES_CHANGED_CASES)) bad cases failed"
