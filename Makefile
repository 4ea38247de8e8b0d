# Gniezno-TWM implementation

DESIGN  := twm
TOP     := twm_top
THREADS ?= 8

# Level: the released outline (base), the compact derivative, the 1.0 GHz
# speed grade, the low-power revision or its 64-word register-file derivative,
# each with its own settings file on top of the flow's settings, and its own
# build folder
LEVEL ?= base
ifeq ($(LEVEL),base)
BUILD := build/flow
else ifeq ($(LEVEL),compact)
BUILD := build/compact
else ifeq ($(LEVEL),1g)
BUILD := build/1g
else ifeq ($(LEVEL),lp)
BUILD := build/lp
else ifeq ($(LEVEL),rf64)
BUILD := build/rf64
else
$(error LEVEL is base, compact, 1g, lp or rf64, not $(LEVEL))
endif
LEVEL_SETTINGS := $(wildcard flow/settings_$(LEVEL).tcl)
FLOW_LEVEL     := $(LEVEL)
export FLOW_LEVEL

include tools/tools.mk

# RTL, less the macros' own models, which are for simulation only; the low-power
# revision and the register-file derivative read their own file lists, with
# their memory wrappers
ifneq ($(filter lp rf64,$(LEVEL)),)
SIM_FILE_LIST := rtl_$(LEVEL)/files.f
RTL_FILES ?= $(filter-out %/fakeregfile_64x64.v,$(shell grep -v '^\#' $(SIM_FILE_LIST)))
export SIM_FILE_LIST
else
RTL_FILES ?= $(sort $(filter-out rtl/macros/%,$(wildcard rtl/*.v rtl/*.sv)))
endif

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VTS          := R L SL
lib_set       = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
SS_LIBS      := $(call lib_set,SS)
FF_LIBS      := $(call lib_set,FF)
MACROS       := $(if $(filter rf64,$(LEVEL)),fakeregfile_64x64,fakeregfile_128x64) fakeram_256x64
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*

# The speed grade has its own functional and layout constraints, synthesis
# options and design file; the other levels read the base's constraints and
# options, and the low-power revision and the register-file derivative their
# own design files
GRADE        := $(if $(filter 1g,$(LEVEL)),_1g)
OWN_DESIGN   := $(if $(filter 1g lp rf64,$(LEVEL)),_$(LEVEL))
FUNC_SDC     := constraints/func$(GRADE).sdc
SHIFT_SDC    := constraints/shift.sdc
DESIGN_FILE  := design$(OWN_DESIGN).json
SYNTH_SCRIPT := tools/synth$(GRADE).tcl
SIGNOFF_CONFIG := signoff/twm$(OWN_DESIGN).toml
# The core clock's period of the level's bench runs, from its design file
SIM_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_FILE))
export SIM_PERIOD_NS
# The constraints of the mode named by the shell variable mode, in a recipe's loop
MODE_SDC      = $$(if [ $$mode = func ]; then echo $(FUNC_SDC); else echo $(SHIFT_SDC); fi)
SDC_FILES    := $(FUNC_SDC) constraints/shift.sdc constraints/twm_io.sdc

export THREADS TOP DESIGN PLATFORM_DIR SS_LIBS FF_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS
SIGNOFF_SDC_DIR := /opt/signoff

SYNTH_DIR := $(BUILD)/synth
FP_DIR    := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
CHECK_DIR := $(BUILD)/checks
EQUIV_DIR := $(BUILD)/equiv
HANDOFF_DIR := $(if $(filter base,$(LEVEL)),build/handoff,$(BUILD)/handoff)
SIGNOFF_DIR := build/signoff

FLOW_COMMON := flow/settings.tcl $(LEVEL_SETTINGS) flow/setup.tcl

.PHONY: all synth floorplan place picture ci-flow equiv early starts check-floorplan check-floorplan-fails clean FORCE \
	timing-groups timing-groups-fails timing-stages pins-recorded-fails \
	cts global-route route final clock-report clock-report-fails pictures handoff signoff
all: place

# Content stamps: each stage's inputs.sha256 is rewritten only when the content of
# its inputs or settings changes, and the stage depends on that file alone.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; { sha256sum $(1); echo '$(2)' | sha256sum; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# ---- Synthesis ----
# The register-file derivative's synthesis times its 64 x 64 halves with the cells'
# derate alone, as its released netlist was synthesized, so that the layout that
# its metal-only change is made on rebuilds unchanged. Every later stage and sign-off
# give the halves the macros' derate.
SYNTH_CELL_DERATE := $(if $(filter rf64,$(LEVEL)),fakeregfile_64x64)
export SYNTH_CELL_DERATE
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(if $(GRADE),$(SYNTH_SCRIPT)) $(SDC_FILES)
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	rm -rf $(SYNTH_DIR)/stages
	RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(firstword $(FUNC_SDC)) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|cells' $(SYNTH_DIR)/results.rpt | head -20 || true

synth: $(SYNTH_DIR)/$(DESIGN).v

# ---- Floorplan, pins, grid, taps and scan swap ----
# The base, the speed grade and the low-power revision then put their pins at the recorded
# places. The level's settings name the macro placement step for its arrangement.
FP_PINS   := $(if $(filter base 1g lp,$(LEVEL)),flow/pins_recorded.tcl)
FP_STEPS  := flow/floorplan.tcl flow/macro_procs.tcl flow/macros_rows.tcl flow/macros_pairs.tcl flow/bands.tcl flow/pins.tcl flow/pdn.tcl
FP_INPUTS := $(SYNTH_DIR)/$(DESIGN).v $(FLOW_COMMON) $(FP_STEPS) flow/scan_swap.tcl $(SDC_FILES) $(FP_PINS)
$(FP_DIR)/inputs.sha256: $(FP_INPUTS) FORCE
	$(call content_stamp,$(FP_INPUTS),$(SS_LIBS) $(FF_LIBS))

$(FP_DIR)/$(DESIGN).odb: $(FP_DIR)/inputs.sha256
	FLOW_NETLIST=$(SYNTH_DIR)/$(DESIGN).v FLOW_SDC="$(FUNC_SDC)" FLOW_OUTPUT=$(FP_DIR)/$(DESIGN) \
	$(PNR_RUN) -log $(FP_DIR)/floorplan.log $(firstword $(FP_STEPS)) > /dev/null || { tail -30 $(FP_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|macros|bands|pins|scan):' $(FP_DIR)/floorplan.log
	$(if $(FP_PINS),FLOW_INPUT=$(FP_DIR)/$(DESIGN).odb FLOW_OUTPUT=$(FP_DIR)/$(DESIGN) \
	$(PNR_RUN) -log $(FP_DIR)/pins.log $(FP_PINS) > /dev/null || { tail -30 $(FP_DIR)/pins.log; exit 1; }; grep '^pins:' $(FP_DIR)/pins.log)

floorplan: $(FP_DIR)/$(DESIGN).odb

# The pin step must fail where a port has no recorded place: desc_valid is left out
pins-recorded-fails: $(FP_DIR)/$(DESIGN).odb
	@test -n "$(FP_PINS)" || { echo "pins-recorded-fails: FAIL, only the base, the speed grade and the low-power revision place their pins from the record"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/cases
	@grep -v '^desc_valid,' $(PIN_ORDER) > $(CHECKS_OUT)/cases/pins_short.csv
	@if FLOW_INPUT=$(FP_DIR)/$(DESIGN).odb FLOW_OUTPUT=$(CHECKS_OUT)/cases/pins_short FLOW_PINS=$(CHECKS_OUT)/cases/pins_short.csv \
	    $(PNR_RUN) -log $(CHECKS_OUT)/cases/pins_short.log $(FP_PINS) > /dev/null 2>&1; then \
	    echo "pins-recorded-fails: FAIL, pins_short passed"; exit 1; fi
	@grep -o 'pins: .*no recorded place.*' $(CHECKS_OUT)/cases/pins_short.log | head -1
	@echo "pins-recorded-fails: pass, pins_short failed"

# ---- Placement, scan stitch and timing at SS ----
# Placement, the clock trees and routing read the layout constraints, with the test inputs free.
# The low-power revision places its spare cells between global placement and the stitch.
PNR_SDC := constraints/flow$(GRADE).sdc
LOW_POWER    := $(if $(filter lp rf64,$(LEVEL)),_lp)
PLACE_SCRIPT := flow/place.tcl
PLACE_INPUTS := $(FP_DIR)/$(DESIGN).odb $(FLOW_COMMON) $(PLACE_SCRIPT) flow/spares.tcl \
	flow/scan_stitch.tcl flow/report.tcl $(SDC_FILES) $(PNR_SDC)
$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(SS_LIBS) $(FF_LIBS))

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.sha256
	FLOW_INPUT=$(FP_DIR)/$(DESIGN).odb FLOW_SDC="$(PNR_SDC)" FLOW_OUTPUT=$(PLACE_DIR)/$(DESIGN) \
	$(PNR_RUN) -log $(PLACE_DIR)/place.log $(PLACE_SCRIPT) > /dev/null || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(place|spares|scan|timing):' $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(DESIGN).odb

# ---- Clock trees, with repair after them ----
# The low-power revision's own step also drives the gated macro clocks, and the
# register-file derivative's puts a clock buffer ahead of each macro's gates
CTS_SCRIPT := flow/cts.tcl
CTS_INPUTS := $(PLACE_DIR)/$(DESIGN).odb $(FLOW_COMMON) $(CTS_SCRIPT) flow/report.tcl $(SDC_FILES) $(PNR_SDC)
$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS),$(SS_LIBS) $(FF_LIBS))

$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.sha256
	FLOW_INPUT=$(PLACE_DIR)/$(DESIGN).odb FLOW_SDC="$(PNR_SDC)" FLOW_OUTPUT=$(CTS_DIR)/$(DESIGN) \
	$(PNR_RUN) -log $(CTS_DIR)/cts.log $(CTS_SCRIPT) > /dev/null || { tail -30 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E '^(ports|cts|timing):' $(CTS_DIR)/cts.log | grep -v ' on clknet'

cts: $(CTS_DIR)/$(DESIGN).odb

# ---- Global routing, with repair on its estimates ----
GROUTE_INPUTS := $(CTS_DIR)/$(DESIGN).odb $(FLOW_COMMON) flow/global_route.tcl flow/report.tcl $(SDC_FILES) $(PNR_SDC)
$(ROUTE_DIR)/global.sha256: $(GROUTE_INPUTS) FORCE
	$(call content_stamp,$(GROUTE_INPUTS),$(SS_LIBS) $(FF_LIBS))

$(ROUTE_DIR)/$(DESIGN).global.odb: $(ROUTE_DIR)/global.sha256
	FLOW_INPUT=$(CTS_DIR)/$(DESIGN).odb FLOW_SDC="$(PNR_SDC)" FLOW_OUTPUT=$(ROUTE_DIR)/$(DESIGN).global \
	$(PNR_RUN) -log $(ROUTE_DIR)/global_route.log flow/global_route.tcl > /dev/null || { tail -30 $(ROUTE_DIR)/global_route.log; exit 1; }
	@grep -E 'GRT-9010|GRT-9011|^(route|timing):' $(ROUTE_DIR)/global_route.log

global-route: $(ROUTE_DIR)/$(DESIGN).global.odb

# ---- Detailed routing, then repair on extracted wires in each mode ----
ROUTE_INPUTS := $(ROUTE_DIR)/$(DESIGN).global.odb $(FLOW_COMMON) flow/route.tcl flow/eco_hold.tcl flow/report.tcl $(SDC_FILES) $(PNR_SDC)
$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(SS_LIBS) $(FF_LIBS))

$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.sha256
	FLOW_INPUT=$(ROUTE_DIR)/$(DESIGN).global.odb FLOW_SDC="$(PNR_SDC)" FLOW_OUTPUT=$(ROUTE_DIR)/$(DESIGN).detail \
	$(PNR_RUN) -log $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null || { tail -30 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -E 'DRT-0199|^(route|timing):' $(ROUTE_DIR)/route.log | tail -6
	@input=$(ROUTE_DIR)/$(DESIGN).detail.odb; for mode in func shift; do \
	    echo "route: repair in $$mode on extracted wires"; \
	    FLOW_INPUT=$$input FLOW_MODE=$$mode FLOW_SDC=$(MODE_SDC) FLOW_OUTPUT=$(ROUTE_DIR)/$(DESIGN).eco_$$mode \
	    $(PNR_RUN) -log $(ROUTE_DIR)/eco_$$mode.log flow/eco_hold.tcl > /dev/null || { tail -30 $(ROUTE_DIR)/eco_$$mode.log; exit 1; }; \
	    grep -E 'DRT-0199|^(eco|timing):' $(ROUTE_DIR)/eco_$$mode.log | tail -8; \
	    input=$(ROUTE_DIR)/$(DESIGN).eco_$$mode.odb; \
	done; cp $$input $@

route: $(ROUTE_DIR)/$(DESIGN).odb

# ---- Fill, final views and the GDS merge ----
# The kit's fake macros have no layout, so their cells stay empty in the GDS
GDS_ALLOW_EMPTY := fake.*
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_INPUTS := $(ROUTE_DIR)/$(DESIGN).odb $(FLOW_COMMON) flow/finish.tcl flow/report.tcl flow/gds_merge.py $(SDC_FILES)
$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(SS_LIBS) $(FF_LIBS) $(CELL_GDS))

$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/inputs.sha256
	FLOW_INPUT=$(ROUTE_DIR)/$(DESIGN).odb FLOW_SDC="$(FUNC_SDC)" FLOW_OUTPUT=$(FINAL_DIR)/$(DESIGN) \
	$(PNR_RUN) -log $(FINAL_DIR)/finish.log flow/finish.tcl > /dev/null || { tail -30 $(FINAL_DIR)/finish.log; exit 1; }
	@grep -E '^(finish|timing):' $(FINAL_DIR)/finish.log

# Merge the cells' layouts into the DEF of the folder $(1)
define gds_merge
	$(PYTHON_EXE) flow/gds_merge.py --def $(1)/$(DESIGN).def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(1)/$(DESIGN).gds > $(1)/gds.log 2>&1 \
	    || { tail -20 $(1)/gds.log; exit 1; }
	@grep -E '^gds: (wrote|.*empty|ERROR)' $(1)/gds.log
endef

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).odb
	$(call gds_merge,$(FINAL_DIR))

final: $(FINAL_DIR)/$(DESIGN).gds

# ---- Clock skew, insertion delay and clock-pin slew on the final layout ----
TT_LIBS := $(call lib_set,TT)
CLOCK_DIR ?= $(FINAL_DIR)
clock-report: $(CLOCK_DIR)/$(DESIGN).odb
	@status=0; for mode in func shift; do for corner in ss tt ff; do \
	    case $$corner in ss) libs="$(SS_LIBS)";; tt) libs="$(TT_LIBS)";; ff) libs="$(FF_LIBS)";; esac; \
	    FLOW_INPUT=$(CLOCK_DIR)/$(DESIGN).odb FLOW_SPEF=$(CLOCK_DIR)/$(DESIGN).spef FLOW_MODE=$$mode \
	    FLOW_SDC=$(MODE_SDC) FLOW_CORNER=$$corner CORNER_LIBS="$$libs" \
	    $(PNR_RUN) -log $(CLOCK_DIR)/clock_$${mode}_$$corner.log flow/clock_report.tcl > /dev/null || status=1; \
	    grep -E '^(clock|CLOCK)' $(CLOCK_DIR)/clock_$${mode}_$$corner.log; \
	done; done; exit $$status

# The clock report must fail on a layout with a weak clock buffer, and on the
# low-power revision also where one macro's write clock comes late
CLOCK_CASES := clock_leaf_weak $(if $(LOW_POWER),clock_macro_late)
clock-report-fails: $(CLOCK_DIR)/$(DESIGN).odb
	@mkdir -p $(CLOCK_DIR)/cases
	@for case in $(CLOCK_CASES); do \
	    if FLOW_INPUT=$(CLOCK_DIR)/$(DESIGN).odb FLOW_SPEF=$(CLOCK_DIR)/$(DESIGN).spef FLOW_MODE=func \
	        FLOW_SDC="$(FUNC_SDC)" FLOW_CORNER=ss CORNER_LIBS="$(SS_LIBS)" FLOW_CASE=tests/cases/$$case.tcl \
	        $(PNR_RUN) -log $(CLOCK_DIR)/cases/$$case.log flow/clock_report.tcl > /dev/null; then \
	        echo "clock-report-fails: FAIL, $$case passed"; exit 1; fi; \
	    grep -E '^(case|CLOCK)' $(CLOCK_DIR)/cases/$$case.log; \
	    echo "clock-report-fails: pass, $$case failed"; \
	done

# ---- Worst path by group, and the due-slot search against its reserve ----
# The groups and the reserve are the speed grade's and the low-power revision's
# settings. TIMING_FROM names the layout's folder, so that another level's final
# layout can be timed at the grade's clock; TIMING_CORNER ff gives the hold groups.
TIMING_FROM   ?= $(FINAL_DIR)
TIMING_DB     ?= $(TIMING_FROM)/$(DESIGN).odb
TIMING_SPEF   ?= $(TIMING_FROM)/$(DESIGN).spef
TIMING_OUT    ?= $(TIMING_FROM)/groups
TIMING_CORNER ?= ss
TIMING_LOG     = $(TIMING_OUT)/groups$(if $(filter-out ss,$(TIMING_CORNER)),_$(TIMING_CORNER))$(if $(TIMING_CASE),_case).log
timing-groups: $(TIMING_DB)
	@test -n "$(filter 1g lp rf64,$(LEVEL))" || { echo "timing-groups: FAIL, the groups are the speed grade's, the low-power revision's and the register-file derivative's; use LEVEL=1g, lp or rf64"; exit 1; }
	@mkdir -p $(TIMING_OUT); FLOW_INPUT=$(TIMING_DB) FLOW_SPEF=$(TIMING_SPEF) FLOW_MODE=func \
	    FLOW_SDC="$(FUNC_SDC)" FLOW_CORNER=$(TIMING_CORNER) CORNER_LIBS="$(if $(filter ff,$(TIMING_CORNER)),$(FF_LIBS),$(SS_LIBS))" \
	    FLOW_REPORTS=$(TIMING_OUT) $(if $(TIMING_CASE),FLOW_CASE=$(TIMING_CASE)) $(if $(TIMING_IDEAL),FLOW_IDEAL_CLOCKS=1) \
	    $(PNR_RUN) -log $(TIMING_LOG) flow/timing_groups.tcl > /dev/null; status=$$?; \
	grep -E '^(case|timing|TIMING)' $(TIMING_LOG); exit $$status

# The groups at SS and hold at FF at each stage, with wires estimated from the
# placement before routing, and ideal clocks before the trees
TIMING_STAGES = place:$(PLACE_DIR)/$(DESIGN).odb:placement:ideal cts:$(CTS_DIR)/$(DESIGN).odb:placement:propagated \
	global_route:$(ROUTE_DIR)/$(DESIGN).global.odb:placement:propagated \
	final:$(FINAL_DIR)/$(DESIGN).odb:$(FINAL_DIR)/$(DESIGN).spef:propagated
timing-stages: $(FINAL_DIR)/$(DESIGN).odb
	@status=0; for entry in $(TIMING_STAGES); do \
	    set -- $$(echo $$entry | tr : ' '); \
	    for corner in ss ff; do \
	        echo "timing-stages: $$1 at $$corner"; \
	        $(MAKE) --no-print-directory timing-groups TIMING_DB=$$2 TIMING_SPEF=$$3 TIMING_CORNER=$$corner \
	            TIMING_IDEAL=$$([ $$4 = ideal ] && echo 1) TIMING_OUT=$(BUILD)/timing/$$1 || status=1; \
	    done; \
	done; exit $$status

# The report must fail on a layout whose due-slot search is slowed below its reserve
timing-groups-fails: $(TIMING_FROM)/$(DESIGN).odb
	@if $(MAKE) --no-print-directory timing-groups TIMING_CASE=tests/cases/search_loaded.tcl TIMING_OUT=$(TIMING_OUT)/cases \
	    > /dev/null 2>&1; then echo "timing-groups-fails: FAIL, search_loaded passed"; exit 1; fi
	@grep -E '^(case|TIMING FAIL)' $(TIMING_OUT)/cases/groups_case.log
	@echo "timing-groups-fails: pass, search_loaded failed"

# ---- Room for the early-release change beside the logic that it touches ----
room: $(FINAL_DIR)/$(DESIGN).odb
	FLOW_INPUT=$(FINAL_DIR)/$(DESIGN).odb FLOW_SPEF=$(FINAL_DIR)/$(DESIGN).spef FLOW_SDC="$(FUNC_SDC)" \
	$(PNR_RUN) -log $(FINAL_DIR)/room.log flow/room.tcl > /dev/null || { tail -20 $(FINAL_DIR)/room.log; exit 1; }
	@grep '^room:' $(FINAL_DIR)/room.log

# ---- Pictures of the routed layout, of its cells by unit and of the first global route ----
# The M8 and M9 supply mesh is left out, since it would cover the signal wiring
ROUTED_LAYERS := V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
pictures: $(FINAL_DIR)/$(DESIGN).odb
	FLOW_DEF=$(FINAL_DIR)/$(DESIGN).def FLOW_IMAGE=$(FINAL_DIR)/$(DESIGN)_routed.png FLOW_RESOLUTION=0.15 \
	FLOW_LAYERS="$(ROUTED_LAYERS)" $(IMAGE_RUN) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	FLOW_DEF=$(FINAL_DIR)/$(DESIGN).def FLOW_IMAGE=$(FINAL_DIR)/$(DESIGN)_routed_small.png FLOW_RESOLUTION=0.4 \
	FLOW_LAYERS="$(ROUTED_LAYERS)" $(IMAGE_RUN) flow/picture.tcl > $(FINAL_DIR)/picture_small.log 2>&1 || { tail -20 $(FINAL_DIR)/picture_small.log; exit 1; }
	FLOW_DEF=$(ROUTE_DIR)/$(DESIGN).global.first.def FLOW_IMAGE=$(ROUTE_DIR)/congestion.png FLOW_RESOLUTION=0.15 \
	$(IMAGE_GUI_RUN) flow/congestion.tcl > $(ROUTE_DIR)/congestion.log 2>&1 || { tail -20 $(ROUTE_DIR)/congestion.log; exit 1; }
	$(PYTHON_EXE) flow/unit_picture.py --def $(FINAL_DIR)/$(DESIGN).def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --out $(FINAL_DIR)/$(DESIGN)_units.png --caption $(FINAL_DIR)/$(DESIGN)_units.txt \
	    --stage "final layout, after the clock trees, port buffers and repair" > $(FINAL_DIR)/units.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/units.log; exit 1; }
	@grep -E '^units: [0-9]+ logic' $(FINAL_DIR)/units.log
	@echo "pictures: $(FINAL_DIR)/$(DESIGN)_routed.png $(FINAL_DIR)/$(DESIGN)_units.png $(ROUTE_DIR)/congestion.png"

# The late derate on one macro's clock-to-output arc at SS, as timing applies it,
# and the same report with a copy of the constraints that lacks the macros'
# derate, which must fail
.PHONY: derate-report derate-report-fails
DERATE_MACRO ?= u_meter.u_bucket_ram0.u_macro$(if $(filter rf64,$(LEVEL)),_upper)
DERATE_RUN    = FLOW_INPUT=$(FINAL_DIR)/$(DESIGN).odb FLOW_SPEF=$(FINAL_DIR)/$(DESIGN).spef CORNER_LIBS="$(SS_LIBS)" \
	DERATE_MACRO=$(DERATE_MACRO) DERATE_LATE=1.10 $(PNR_RUN) -log $(FINAL_DIR)/$(1).log flow/derate_report.tcl > /dev/null
derate-report: $(FINAL_DIR)/$(DESIGN).odb
	@FLOW_SDC="$(FUNC_SDC)" $(call DERATE_RUN,derate); \
	status=$$?; grep -E '^(derate|DERATE)' $(FINAL_DIR)/derate.log; exit $$status

DERATE_BAD := $(FINAL_DIR)/derate_bad
derate-report-fails: $(FINAL_DIR)/$(DESIGN).odb
	@rm -rf $(DERATE_BAD) && mkdir -p $(DERATE_BAD)
	@sed 's|^source constraints/twm_io.sdc$$|source $(DERATE_BAD)/twm_io.sdc|' $(FUNC_SDC) > $(DERATE_BAD)/func.sdc
	@sed '/-cell_delay $$macro_masters$$/d' constraints/twm_io.sdc > $(DERATE_BAD)/twm_io.sdc
	@test $$(grep -c 'source $(DERATE_BAD)/twm_io.sdc' $(DERATE_BAD)/func.sdc) = 1 && \
	    test $$(diff constraints/twm_io.sdc $(DERATE_BAD)/twm_io.sdc | grep -c '^<') = 2 || \
	    { echo "derate-report-fails: FAIL, the copy of the constraints did not lose exactly the macros' two derates"; exit 1; }
	@if FLOW_SDC="$(DERATE_BAD)/func.sdc" $(call DERATE_RUN,derate_bad); then \
	    echo "derate-report-fails: FAIL, the macro passed without the macros' derate"; exit 1; fi
	@grep -E '^(derate|DERATE)' $(FINAL_DIR)/derate_bad.log
	@echo "derate-report-fails: pass, the macro failed without the macros' derate"

# The congestion map of the first global route alone, to judge a floorplan before routing
.PHONY: congestion
congestion: $(ROUTE_DIR)/$(DESIGN).global.odb
	FLOW_DEF=$(ROUTE_DIR)/$(DESIGN).global.first.def FLOW_IMAGE=$(ROUTE_DIR)/congestion.png FLOW_RESOLUTION=0.15 \
	$(IMAGE_GUI_RUN) flow/congestion.tcl > $(ROUTE_DIR)/congestion.log 2>&1 || { tail -20 $(ROUTE_DIR)/congestion.log; exit 1; }
	@echo "congestion: $(ROUTE_DIR)/congestion.png"

# ---- Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC, with timing, drop and pin reports ----
# make handoff reads the base layout in build/flow/final and make handoff-eco the
# early-release layout in build/eco/final. Neither target builds a layout.
REVISION        ?= base
HANDOFF_FROM    := $(if $(filter eco,$(REVISION)),build/eco/final,$(FINAL_DIR))
HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(DESIGN)$(if $(filter eco,$(REVISION)),_eco)
HANDOFF_WORK    := $(HANDOFF_DIR)/work_$(REVISION)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_LIBS_ss  = $(SS_LIBS)
HANDOFF_LIBS_tt  = $(TT_LIBS)
HANDOFF_LIBS_ff  = $(FF_LIBS)
# The macros' power from the level's own locked limits
HANDOFF_LIMITS   := signoff/twm$(if $(filter base,$(LEVEL)),,_$(LEVEL)).limits.toml
HANDOFF_MACRO_MW := $(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1 \2/p' $(HANDOFF_LIMITS))
HANDOFF_ENV      = FLOW_INPUT=$(HANDOFF_FROM)/$(DESIGN).odb FLOW_SPEF=$(HANDOFF_FROM)/$(DESIGN).spef \
	HANDOFF_REPORTS=$(HANDOFF_VIEWS)/reports HANDOFF_WORK=$(HANDOFF_WORK) DESIGN=$(DESIGN) THREADS=1
HANDOFF_FILES    = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v func.sdc shift.sdc pins_west.csv pins_east.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),reports/setup_$(mode)_$(corner).rpt reports/hold_$(mode)_$(corner).rpt)) \
	reports/timing_summary.txt reports/power_tt.rpt reports/ir_VDD.rpt reports/ir_VSS.rpt

.PHONY: handoff-eco handoff-drop handoff-pins $(HANDOFF_CORNERS:%=handoff-%)

handoff:
	@case "$(REVISION)" in base|eco) ;; *) echo "handoff: FAIL, REVISION is base or eco, not $(REVISION)"; exit 1;; esac
	@test -n "$(SIM_DUMP)" || { echo "handoff: FAIL, SIM_DUMP, the simulator's dump option, is not defined in tools/tools.mk"; exit 1; }
	@test -n "$(HANDOFF_MACRO_MW)" || { echo "handoff: FAIL, no macro power in $(HANDOFF_LIMITS)"; exit 1; }
	@for kind in odb def v spef gds; do test -s $(HANDOFF_FROM)/$(DESIGN).$$kind || \
	    { echo "handoff: FAIL, $(HANDOFF_FROM)/$(DESIGN).$$kind is missing, so the $(REVISION) layout must be built first"; exit 1; }; done
	@rm -rf $(HANDOFF_VIEWS) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_VIEWS)/reports $(HANDOFF_WORK)/model
	@date +%s > $(HANDOFF_WORK)/started
	@echo "handoff: $(if $(filter base,$(LEVEL)),$(REVISION) revision,level $(LEVEL)) from $(HANDOFF_FROM) into $(HANDOFF_VIEWS)"
	@cp $(HANDOFF_FROM)/$(DESIGN).gds $(HANDOFF_FROM)/$(DESIGN).v $(HANDOFF_VIEWS)/
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_FROM)/$(DESIGN).spef $(HANDOFF_VIEWS)/$(DESIGN)_$$corner.spef || exit 1; done
	@echo "handoff: GDS, netlist and SPEF at $(HANDOFF_CORNERS) copied"
	@for sdc in $(SDC_FILES); do \
	    sed -e '/^set_driving_cell/d' -e 's|^source constraints/|source $(HANDOFF_WORK)/model/|' $$sdc > $(HANDOFF_WORK)/model/$$(basename $$sdc | sed 's/$(GRADE)\.sdc$$/.sdc/'); done
	@if grep -l set_driving_cell $(HANDOFF_WORK)/model/*.sdc; then echo "handoff: FAIL, a driving cell is left in the model's constraints"; exit 1; fi
	@echo "handoff: simulating the sustained workload on the RTL"
	@$(if $(filter eco,$(REVISION)),SIM_ROOT=$(ECO_SRC) SIM_OUT=$(HANDOFF_WORK)/sim) tools/sim_run.sh bench +test=workload $(SIM_DUMP) $(HANDOFF_WORK)/workload.vcd > $(HANDOFF_WORK)/workload.log 2>&1 \
	    && grep -q '^BENCH PASS' $(HANDOFF_WORK)/workload.log \
	    || { tail -20 $(HANDOFF_WORK)/workload.log; echo "handoff: FAIL, the workload did not pass"; exit 1; }
	@grep -E '^FIGURE' $(HANDOFF_WORK)/workload.log | sed 's/^FIGURE/handoff: workload/'
	@$(MAKE) --no-print-directory -j3 handoff-drop $(HANDOFF_CORNERS:%=handoff-%) handoff-pins
	@{ printf '%-6s %-6s %9s %9s %9s\n' mode corner setup_ps tns_ps hold_ps; \
	    for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do cat $(HANDOFF_VIEWS)/reports/slack_$${mode}_$$corner.txt; done; done; \
	} > $(HANDOFF_VIEWS)/reports/timing_summary.txt && rm $(HANDOFF_VIEWS)/reports/slack_*.txt
	@sed 's/^/handoff: /' $(HANDOFF_VIEWS)/reports/timing_summary.txt
	@missing=""; for file in $(HANDOFF_FILES); do test -s $(HANDOFF_VIEWS)/$$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL, views not built:$$missing"; exit 1; fi
	@echo "handoff: $(words $(HANDOFF_FILES)) views and reports in $(HANDOFF_VIEWS), $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/started) )) s"

handoff-eco:
	@$(MAKE) --no-print-directory handoff REVISION=eco

# Liberty, clock latency and timing reports of one corner, each mode in a session of its own
$(HANDOFF_CORNERS:%=handoff-%): handoff-%:
	@started=$$(date +%s); echo "handoff: $* corner started"; \
	$(HANDOFF_ENV) FLOW_CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" FLOW_SDC="$(HANDOFF_WORK)/model/func.sdc" \
	FLOW_OUTPUT=$(HANDOFF_VIEWS)/$(DESIGN) $(PNR_RUN) -log $(HANDOFF_WORK)/model_$*.log flow/handoff.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/model_$*.log; echo "handoff: FAIL, timing model at $*"; exit 1; }; \
	grep '^handoff:' $(HANDOFF_WORK)/model_$*.log; \
	for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_ENV) FLOW_CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" FLOW_MODE=$$mode FLOW_SDC=$(MODE_SDC) \
	    FLOW_OUTPUT=$(HANDOFF_VIEWS)/$$mode $(PNR_RUN) -log $(HANDOFF_WORK)/timing_$${mode}_$*.log flow/handoff_timing.tcl > /dev/null \
	        || { tail -20 $(HANDOFF_WORK)/timing_$${mode}_$*.log; echo "handoff: FAIL, $$mode timing at $*"; exit 1; }; \
	    grep '^handoff:' $(HANDOFF_WORK)/timing_$${mode}_$*.log; \
	done; \
	echo "handoff: $* corner done in $$(( $$(date +%s) - started )) s"

# Power and static drop at the typical corner, from the workload's activity
handoff-drop:
	@started=$$(date +%s); \
	python3 flow/handoff_activity.py $(HANDOFF_WORK)/workload.vcd --netlist $(HANDOFF_FROM)/$(DESIGN).v \
	    --scope twm_tb.dut --clock clk --clocks hclk -o $(HANDOFF_WORK)/activity.txt \
	    --from-cycle "$$(sed -n 's/^\[\([0-9]*\)\] workload: workload started.*/\1/p' $(HANDOFF_WORK)/workload.log)" \
	    > $(HANDOFF_WORK)/activity.log 2>&1; status=$$?; \
	sed 's/^/handoff: /' $(HANDOFF_WORK)/activity.log; [ $$status -eq 0 ] || exit 1; \
	$(HANDOFF_ENV) FLOW_CORNER=tt CORNER_LIBS="$(TT_LIBS)" FLOW_SDC="$(FUNC_SDC)" HANDOFF_ACTIVITY=$(HANDOFF_WORK)/activity.txt \
	HANDOFF_MACRO_MW="$(HANDOFF_MACRO_MW)" $(PNR_RUN) -log $(HANDOFF_WORK)/drop.log flow/handoff_ir.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/drop.log; echo "handoff: FAIL, power and static drop"; exit 1; }; \
	grep '^handoff:' $(HANDOFF_WORK)/drop.log; \
	echo "handoff: power and drop done in $$(( $$(date +%s) - started )) s"

handoff-pins:
	@python3 flow/handoff_pins.py $(HANDOFF_FROM)/$(DESIGN).def --edges west east -o $(HANDOFF_VIEWS) \
	    > $(HANDOFF_WORK)/pins.log 2>&1; status=$$?; sed 's/^/handoff: /' $(HANDOFF_WORK)/pins.log; exit $$status

# ---- Picture of the placed layout ----
$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DIR)/$(DESIGN).odb flow/picture.tcl
	FLOW_DEF=$(PLACE_DIR)/$(DESIGN).def FLOW_IMAGE=$@ FLOW_RESOLUTION=0.1 FLOW_LAYERS=M1 \
	$(IMAGE_RUN) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	|| { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@echo "picture: $@"

picture: $(PLACE_DIR)/$(DESIGN).png

# ---- CI: synthesis through global placement, with the flow's own checks ----
ci-flow: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	@for mode in func shift; do \
	    echo "ci-flow: checks in $$mode"; \
	    FLOW_INPUT=$(PLACE_DIR)/$(DESIGN).odb FLOW_MODE=$$mode FLOW_SDC=$(MODE_SDC) \
	    $(PNR_RUN) -log $(CHECK_DIR)/ci_$$mode.log flow/ci_checks.tcl > /dev/null; status=$$?; \
	    grep -E '^(check|CHECK)' $(CHECK_DIR)/ci_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails ci-flow-fails

# The flow checks must fail on a constraint that matches nothing
ci-flow-fails: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	@if FLOW_INPUT=$(PLACE_DIR)/$(DESIGN).odb FLOW_MODE=func FLOW_SDC="$(FUNC_SDC) tests/cases/ci_unmatched.sdc" \
	    $(PNR_RUN) -log $(CHECK_DIR)/ci_bad.log flow/ci_checks.tcl > /dev/null; then \
	    echo "ci-flow-fails: the bad case passed"; exit 1; \
	else grep -E '^CHECK FAIL' $(CHECK_DIR)/ci_bad.log; echo "ci-flow-fails: failed as expected"; fi

# ---- Equivalence of the placed netlist against the RTL ----
comma := ,
empty :=
space := $(empty) $(empty)
equiv: $(PLACE_DIR)/$(DESIGN).odb tools/equiv.yaml
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from $(words $(RTL_FILES)) RTL files"
	$(EQUIV_REF) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@echo "equiv: placed netlist with the scan outputs taken off"
	sed -e '/^module $(TOP)/,/;/s/ *scan_out,//' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/  wire \1 scan_out;/' \
	    $(PLACE_DIR)/$(DESIGN).v > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(SS_LIBS) $(MACRO_LIBS)))'|" -e 's|@TOP@|$(TOP)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving, log in $(EQUIV_DIR)/equiv.log"
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# ---- Sign-off's early checks on the placed DEF ----
early: $(PLACE_DIR)/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN).def

# ---- The project's own floorplan and scan check ----
# Outline, starting utilization and pin edges are judged by the same scripts as at sign-off
check-floorplan: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	FLOW_INPUT=$(PLACE_DIR)/$(DESIGN).odb $(PNR_RUN) -log $(CHECK_DIR)/floorplan_check.log checks/floorplan_check.tcl > /dev/null; \
	status=$$?; grep -E '^(pass|FAIL|check|floorplan check)' $(CHECK_DIR)/floorplan_check.log; exit $$status
	$(MAKE) --no-print-directory check-outline check-pins check-outline-fails check-pins-fails $(if $(filter base 1g lp,$(LEVEL)),,check-pins-order-fails) \
	    CHECK_DEF=$(PLACE_DIR)/$(DESIGN).def

# The check must fail on the bad case kept under tests/cases
check-floorplan-fails: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	@if FLOW_INPUT=$(PLACE_DIR)/$(DESIGN).odb FLOW_CASE=tests/cases/flipped_config_macro.tcl \
	    $(PNR_RUN) -log $(CHECK_DIR)/floorplan_check_bad.log checks/floorplan_check.tcl > /dev/null; then \
	    echo "check-floorplan-fails: the bad case passed"; exit 1; \
	else grep -E '^FAIL' $(CHECK_DIR)/floorplan_check_bad.log; echo "check-floorplan-fails: failed as expected"; fi

# ---- Simulation: sim, bench ----
BENCH_DIR := $(if $(OWN_DESIGN),$(BUILD)/bench,build/bench)

# The sign-off bench, as sign-off runs it: every run of the level's design file in Verilator
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BENCH_DIR)/signoff

# Every bench run from a zero timestamp and from below the 2^20-tick wrap, in both revisions;
# the speed grade runs the base revision's RTL at its own clock
starts:
	STARTS_DESIGN=$(DESIGN_FILE) $(if $(GRADE),STARTS_REVISIONS=base STARTS_OUT=$(BUILD)/tests/starts) tests/run_starts.sh

# The calendar at 128, 256 and 384 slots, which the sign-off bench cannot set
slots:
	tests/run_l0_slots.sh

# No control output is unknown after reset, in four-state simulation
xcheck:
	tools/sim_run.sh xcheck

# Unit tests of the meter, the calendar and the top
unit:
	tests/unit/meter/run.sh
	tests/unit/calendar/run.sh
	tests/unit/top/run.sh

# Gated macro clocks on the sustained workload: every edge with an access and every
# access with an edge, after the base revision's counts for comparison
.PHONY: macro-clocks macro-clocks-fails
MACRO_CLOCKS_OUT := $(BUILD)/tests/macro_clocks
MACRO_CLOCKS_ENV_lp    :=
MACRO_CLOCKS_ENV_rf64  := MACRO_CLOCKS_BIND=tests/macro_clocks/twm_macro_clock_bind_rf64.sv MACRO_CLOCKS_PINS=41
MACRO_CLOCKS_CASE_lp   :=
MACRO_CLOCKS_CASE_rf64 := MACRO_CLOCKS_CASE=tests/cases/rf64_read_gate_stuck.sed MACRO_CLOCKS_FAILING_PIN=rclk_upper
macro-clocks:
	@test -n "$(filter lp rf64,$(LEVEL))" || { echo "macro-clocks: FAIL, only LEVEL=lp and rf64 gate their macro clocks, not $(LEVEL)"; exit 1; }
	@MACRO_CLOCKS_OUT=$(MACRO_CLOCKS_OUT)/base tests/macro_clocks/run.sh --count-only rtl
	@$(MACRO_CLOCKS_ENV_$(LEVEL)) MACRO_CLOCKS_OUT=$(MACRO_CLOCKS_OUT) tests/macro_clocks/run.sh $(SIM_FILE_LIST)

# The test must fail on a read clock gate whose enable is stuck at 1
macro-clocks-fails:
	@test -n "$(filter lp rf64,$(LEVEL))" || { echo "macro-clocks-fails: FAIL, only LEVEL=lp and rf64 gate their macro clocks, not $(LEVEL)"; exit 1; }
	@$(MACRO_CLOCKS_ENV_$(LEVEL)) $(MACRO_CLOCKS_CASE_$(LEVEL)) MACRO_CLOCKS_OUT=$(MACRO_CLOCKS_OUT) tests/macro_clocks/run_fails.sh $(SIM_FILE_LIST)

# The register-file derivative's wrapper against one 128 x 64 model in two and four states, and its bad cases
.PHONY: rf64-wrapper rf64-wrapper-fails
RF64_WRAPPER_OUT := $(BUILD)/tests/rf64_wrapper
rf64-wrapper:
	SIM_VERILATE="$(SIM_VERILATE)" SIM_FOUR_STATE="$(SIM_FOUR_STATE)" RF64_WRAPPER_OUT=$(RF64_WRAPPER_OUT) tests/rf64_wrapper/run.sh

rf64-wrapper-fails:
	SIM_VERILATE="$(SIM_VERILATE)" SIM_FOUR_STATE="$(SIM_FOUR_STATE)" RF64_WRAPPER_OUT=$(RF64_WRAPPER_OUT) tests/rf64_wrapper/run_fails.sh

# Ingress and STATUS.CASCADE through whole cascades, at the level's clock period
.PHONY: cascade-hold cascade-hold-fails ci-cascade
CASCADE_OUT := $(BUILD)/tests/cascade_hold
cascade-hold:
	SIM_VERILATE="$(SIM_VERILATE)" CASCADE_OUT=$(CASCADE_OUT) tests/cascade_hold/run.sh

# The cascade hold test must fail on sign-off's mutant 22, applied to a copy of the RTL
cascade-hold-fails:
	@SIM_VERILATE="$(SIM_VERILATE)" CASCADE_OUT=$(CASCADE_OUT) tests/cascade_hold/run.sh tests/cases/mutant22.patch; \
	status=$$?; if [ $$status != 1 ]; then echo "cascade-hold-fails: FAIL, mutant22 ended with status $$status, not a failed check"; exit 1; fi; \
	echo "cascade-hold-fails: pass, mutant22 failed"

# The cascade hold test and its bad case at the base's and the speed grade's clock periods
ci-cascade:
	$(MAKE) --no-print-directory cascade-hold cascade-hold-fails
	$(MAKE) --no-print-directory LEVEL=1g cascade-hold cascade-hold-fails


# ---- Models: model ----
-include model/model.mk

# ---- The platform's DRC deck over the whole die, window by window ----
-include checks/drc.mk

# ---- Continuous integration ----
# Each step logs to build/ci; the last line counts the steps that passed and failed.
CI_DIR   := build/ci
CI_STEPS ?= ci-function ci-eco starts ci-flow equiv early ci-compact ci-1g ci-cascade ci-lp ci-lp-eco ci-rf64 ci-rf64-eco

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED, end of $(CI_DIR)/$$step.log:"; tail -25 $(CI_DIR)/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off's function checks on the sources
ci-function:
	signoff run signoff/twm.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# The compact derivative through placement, with its flow and floorplan checks
ci-compact:
	$(MAKE) --no-print-directory LEVEL=compact ci-flow

# The speed grade through placement, with its flow and floorplan checks
ci-1g:
	$(MAKE) --no-print-directory LEVEL=1g ci-flow

# The early-release revision's bench, on the patched copy of the sources
ci-eco: eco-rtl
	signoff run signoff/twm_eco.toml --only design,bench,coverage --out $(CI_DIR)/eco


# ---- Sign-off: signoff ----
# The whole run takes about 20 minutes and up to 36 GB, so run one at a time
-include checks/checks.mk
# Both revisions: the base, then the early-release ECO made on the base's routed database.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff: $(FINAL_DIR)/$(DESIGN).gds
	@test $(LEVEL) = base || { echo "signoff: FAIL, the released revisions are signed off at LEVEL=base; use make signoff-compact"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	echo "signoff: base revision"; \
	signoff run signoff/twm.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "signoff: early-release revision"; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run signoff/twm_eco.toml -D eco=$(ECO_DIR) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN)_eco || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	echo "signoff: exit $$status"; exit $$status

# The compact derivative, the speed grade, the low-power revision and the
# register-file derivative: the level's layout to GDS, the whole sign-off and
# its own checks, and its hand-off
LEVELS := compact 1g lp rf64
.PHONY: $(LEVELS:%=signoff-%) $(LEVELS:%=handoff-%) density ci-1g ci-lp ci-rf64 power-groups
$(LEVELS:%=signoff-%): signoff-%:
	@$(MAKE) --no-print-directory LEVEL=$* final
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	echo "signoff: level $*"; \
	signoff run signoff/twm_$*.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN)_$* || status=1; \
	$(MAKE) --no-print-directory LEVEL=$* own-checks || status=1; \
	echo "signoff: exit $$status"; exit $$status

$(LEVELS:%=handoff-%): handoff-%:
	@$(MAKE) --no-print-directory LEVEL=$* handoff

# The low-power revision through placement, with its flow and floorplan checks and its spares
ci-lp:
	$(MAKE) --no-print-directory LEVEL=lp ci-flow check-spares check-spares-fails

# The register-file derivative's design and bench checks, its wrapper test, and
# its flow through placement with the flow and floorplan checks and its spares
ci-rf64:
	signoff run signoff/twm_rf64.toml --only design,bench --out $(CI_DIR)/rf64
	$(MAKE) --no-print-directory LEVEL=rf64 rf64-wrapper rf64-wrapper-fails ci-flow check-spares check-spares-fails

# Power by group of sign-off's runs, the base's and the low-power revision's by default, and
# with LEVEL=rf64 the low-power revision's and the register-file derivative's, each with its
# own locked macro power and the cells on its macros' read data
POWER_LP := $(SIGNOFF_DIR)/$(DESIGN)_lp/power/instances.tsv:signoff/twm_lp.limits.toml:build/lp/final/$(DESIGN).v
POWER_RUNS ?= $(if $(filter rf64,$(LEVEL)),lp=$(POWER_LP) rf64=$(SIGNOFF_DIR)/$(DESIGN)_rf64/power/instances.tsv:signoff/twm_rf64.limits.toml:$(FINAL_DIR)/$(DESIGN).v,\
	base=$(SIGNOFF_DIR)/$(DESIGN)/power/instances.tsv lp=$(SIGNOFF_DIR)/$(DESIGN)_lp/power/instances.tsv)
power-groups:
	@python3 flow/power_groups.py $(POWER_RUNS) --limits signoff/twm_lp.limits.toml

# Logic over the free rows of each floorplan region, on the placed and the final layout
density:
	@for stage in $(PLACE_DIR) $(FINAL_DIR); do \
	    test -f $$stage/$(DESIGN).odb || continue; echo "density: $$stage"; \
	    FLOW_INPUT=$$stage/$(DESIGN).odb $(PNR_RUN) -log $$stage/density.log flow/density.tcl > /dev/null \
	        || { tail -5 $$stage/density.log; exit 1; }; \
	    grep '^density:' $$stage/density.log; \
	done

clean:
	rm -rf $(BUILD)

FORCE:


# ---- ECO: early release on the routed base ----
# The patch is applied to a copy of rtl/ and tb/, so that the base sources stay
# as they are and the stages above still rebuild the base database.
ECO_DIR        ?= build/eco
ECO_PATCHES    ?= $(sort $(wildcard eco/*.patch))
# The changed drain position takes the window's end through a kept net of its own. The patch feeds
# the window end's loads from that net, rather than copying the drain position's cone with the search.
ECO_SUBSTITUTE ?= u_calendar.u_bound.window_end=u_calendar.drain_window:u_calendar.drain_slot
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_DIFF_DIR   := $(ECO_DIR)/diff
ECO_FINAL_DIR  := $(ECO_DIR)/final
ECO_EQUIV_DIR  := $(ECO_DIR)/equiv
ECO_COPIED     := $(shell find rtl tb -type f | LC_ALL=C sort)
BASE_FINAL     := $(FINAL_DIR)/$(DESIGN).odb

.PHONY: eco-rtl eco-synth eco-diff eco eco-timing eco-equiv eco-check-scan eco-signoff own-checks-eco check-eco-except-fails

$(ECO_DIR)/rtl.sha256: $(ECO_PATCHES) $(ECO_COPIED) design.json flow/eco_design.py FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco-rtl: FAIL, no patch in eco/"; exit 1; }
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPIED) design.json flow/eco_design.py,$(ECO_SRC))

$(ECO_SRC)/design.json: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@rm -f $(ECO_DIR)/patch.log; for patch in $(ECO_PATCHES); do \
	    echo "eco-rtl: applying $$patch"; \
	    patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch >> $(ECO_DIR)/patch.log 2>&1 \
	        || { cat $(ECO_DIR)/patch.log; echo "eco-rtl: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@sed 's/^/eco-rtl: /' $(ECO_DIR)/patch.log
	python3 flow/eco_design.py design.json --root $(ECO_SRC) -o $@

eco-rtl: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, with the base's script and settings
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/design.json tools/synth.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(ECO_SRC)/design.json $(ECO_SRC)/rtl/*.v tools/synth.tcl $(SDC_FILES),$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE))

$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	@files="$$(LC_ALL=C ls $(ECO_SRC)/rtl/*.v $(ECO_SRC)/rtl/*.sv 2>/dev/null)"; \
	echo "eco-synth: $$(echo $$files | wc -w) RTL files"; \
	RTL_FILES="$$files" SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(ECO_SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'cells|registers' $(ECO_SYNTH_DIR)/results.rpt | sed 's/^/eco-synth: /'

eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

# Compare points of the two revisions and the patch that copies their cones
# Both RTL revisions are compared bit by bit, with registers, ports and macro
# pins as leaves, because the two netlists differ also where synthesis used
# the reachable states of each revision.
ECO_DIFF_INPUTS := $(SYNTH_DIR)/$(DESIGN).v $(ECO_SYNTH_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).v flow/eco_patch.py flow/liberty_pins.py
$(ECO_DIFF_DIR)/inputs.sha256: $(ECO_SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v $(BASE_FINAL) flow/eco_patch.py flow/liberty_pins.py FORCE
	$(call content_stamp,$(ECO_DIFF_INPUTS) $(RTL_FILES) $(ECO_SRC)/rtl/*.v,$(SS_LIBS) $(MACRO_LIBS) $(ECO_SUBSTITUTE))

$(ECO_DIFF_DIR)/patch.txt: $(ECO_DIFF_DIR)/inputs.sha256
	@rm -f $@ $(ECO_DIFF_DIR)/*.json
	@echo "eco-diff: references of both revisions, logs in $(ECO_DIFF_DIR)"
	@$(EQUIV_REF) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) -o $(ECO_DIFF_DIR)/base_rtl.v $(RTL_FILES) \
	    > $(ECO_DIFF_DIR)/base_rtl.log 2>&1 || { tail -20 $(ECO_DIFF_DIR)/base_rtl.log; exit 1; }
	@$(EQUIV_REF) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) -o $(ECO_DIFF_DIR)/eco_rtl.v $$(LC_ALL=C ls $(ECO_SRC)/rtl/*.v) \
	    > $(ECO_DIFF_DIR)/eco_rtl.log 2>&1 || { tail -20 $(ECO_DIFF_DIR)/eco_rtl.log; exit 1; }
	@echo "eco-diff: both references in single-bit gates"
	@for revision in base eco; do \
	    TMPDIR=/tmp yosys -q -l $(ECO_DIFF_DIR)/$${revision}_bits.log -p "read_liberty -lib $(SS_LIBS) $(MACRO_LIBS); \
	        read_verilog -icells $(ECO_DIFF_DIR)/$${revision}_rtl.v; hierarchy -top $(TOP); techmap; opt_clean; \
	        write_json $(ECO_DIFF_DIR)/$${revision}_rtl.json" > /dev/null || { tail -20 $(ECO_DIFF_DIR)/$${revision}_bits.log; exit 1; }; \
	done
	@python3 flow/eco_patch.py --base-rtl $(ECO_DIFF_DIR)/base_rtl.json --eco-rtl $(ECO_DIFF_DIR)/eco_rtl.json \
	    --base-synth $(SYNTH_DIR)/$(DESIGN).v --eco-synth $(ECO_SYNTH_DIR)/$(DESIGN).v --base-final $(FINAL_DIR)/$(DESIGN).v \
	    --liberty $(SS_LIBS) $(MACRO_LIBS) --top $(TOP) --points $(ECO_DIFF_DIR)/points.tsv --patch $@.new \
	    --substitute $(ECO_SUBSTITUTE)
	@mv $@.new $@
	@rm -f $(ECO_DIFF_DIR)/*.json

eco-diff: $(ECO_DIFF_DIR)/patch.txt

# The patch on the base's final database: cones, placement, clock leaves,
# scan chains, incremental routing and fill
ECO_INPUTS := $(ECO_DIFF_DIR)/patch.txt $(BASE_FINAL) $(FLOW_COMMON) flow/eco.tcl flow/incremental_route.tcl flow/report.tcl $(SDC_FILES)
$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(SS_LIBS) $(FF_LIBS))

$(ECO_FINAL_DIR)/$(DESIGN).odb: $(ECO_FINAL_DIR)/inputs.sha256
	FLOW_INPUT=$(BASE_FINAL) FLOW_PATCH=$(ECO_DIFF_DIR)/patch.txt FLOW_SDC="$(FUNC_SDC)" FLOW_OUTPUT=$(ECO_FINAL_DIR)/$(DESIGN) \
	$(PNR_RUN) -log $(ECO_FINAL_DIR)/eco.log flow/eco.tcl > /dev/null || { tail -30 $(ECO_FINAL_DIR)/eco.log; exit 1; }
	@grep -E '^(eco|timing):' $(ECO_FINAL_DIR)/eco.log | grep -v -E 'stitched|clock leaf'

$(ECO_FINAL_DIR)/$(DESIGN).gds: $(ECO_FINAL_DIR)/$(DESIGN).odb
	$(call gds_merge,$(ECO_FINAL_DIR))

# Fail when the removed cells no longer match the frozen check's except list
eco: $(ECO_FINAL_DIR)/$(DESIGN).gds
	@python3 checks/eco_except.py signoff/twm_eco.toml $(ECO_FINAL_DIR)/eco.log

# Show that the comparison fails on a list that lacks one removed cell
check-eco-except-fails: $(ECO_FINAL_DIR)/$(DESIGN).odb
	@mkdir -p build/checks_eco/cases
	@sed -f tests/cases/except_short.sed signoff/twm_eco.toml > build/checks_eco/cases/except_short.toml
	@if cmp -s signoff/twm_eco.toml build/checks_eco/cases/except_short.toml; then echo "check-eco-except-fails: except_short changed nothing"; exit 1; fi
	@if python3 checks/eco_except.py build/checks_eco/cases/except_short.toml $(ECO_FINAL_DIR)/eco.log; then \
	    echo "check-eco-except-fails: FAIL, except_short passed"; exit 1; fi
	@echo "check-eco-except-fails: pass, except_short failed"

# Slack in each mode at each corner, of the base and of the ECO
eco-timing: $(ECO_FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(ECO_DIR)/timing; for revision in base eco; do \
	    case $$revision in base) dir=$(FINAL_DIR);; eco) dir=$(ECO_FINAL_DIR);; esac; \
	    for mode in func shift; do for corner in ss tt ff; do \
	        case $$corner in ss) libs="$(SS_LIBS)";; tt) libs="$(TT_LIBS)";; ff) libs="$(FF_LIBS)";; esac; \
	        FLOW_INPUT=$$dir/$(DESIGN).odb FLOW_SPEF=$$dir/$(DESIGN).spef FLOW_MODE=$$mode FLOW_SDC=$(MODE_SDC) \
	        FLOW_CORNER=$$corner CORNER_LIBS="$$libs" FLOW_REPORTS=$(ECO_DIR)/timing/$$revision \
	        $(PNR_RUN) -log $(ECO_DIR)/timing/$${revision}_$${mode}_$$corner.log flow/corner_timing.tcl > /dev/null \
	            || { tail -20 $(ECO_DIR)/timing/$${revision}_$${mode}_$$corner.log; exit 1; }; \
	        grep '^timing:' $(ECO_DIR)/timing/$${revision}_$${mode}_$$corner.log | sed "s/^timing:/timing: $$revision/"; \
	    done; done; \
	done

# Equivalence of a changed layout's netlist with its RTL's synthesized netlist, scan held off
# Arguments: the target's name, the synthesis folder, the final folder, the work folder and the job file
define equiv_changed
	@rm -rf $(4) && mkdir -p $(4)/in
	@echo "$(1): both netlists with the scan outputs taken off"
	sed -e '/^module $(TOP)/,/;/s/ *scan_out,//' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/  wire \1 scan_out;/' \
	    $(2)/$(DESIGN).v > $(4)/in/reference.v
	sed -e '/^module $(TOP)/,/;/s/ *scan_out,//' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/  wire \1 scan_out;/' \
	    $(3)/$(DESIGN).v > $(4)/in/netlist.v
	@echo '/* macros from Liberty */' > $(4)/in/macros.boxes
	cp -r $(2)/stages $(4)/in/stages
	sed -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(SS_LIBS) $(MACRO_LIBS)))'|" -e 's|@TOP@|$(TOP)|' \
	    -e 's|@THREADS@|$(THREADS)|' $(5) > $(4)/job.yaml
	@echo "$(1): proving, log in $(4)/equiv.log"
	cd $$(realpath $(4)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1; status=$$?; tail -3 equiv.log; exit $$status
endef

# The ECO's final netlist against the changed RTL
eco-equiv: $(ECO_FINAL_DIR)/$(DESIGN).odb $(ECO_SYNTH_DIR)/$(DESIGN).v tools/eco_equiv.yaml
	$(call equiv_changed,eco-equiv,$(ECO_SYNTH_DIR),$(ECO_FINAL_DIR),$(ECO_EQUIV_DIR),tools/eco_equiv.yaml)

# Scan shift through every chain of the ECO's final netlist
eco-check-scan: $(ECO_FINAL_DIR)/$(DESIGN).odb
	$(MAKE) --no-print-directory $(KEEP_BUILT) -o $(ECO_FINAL_DIR)/$(DESIGN).odb check-scan \
	    CHECK_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v CHECKS_OUT=$(ECO_DIR)/checks SCAN_OUT=$(ECO_DIR)/checks/scan

# The ECO revision's sign-off, which reads the files above
eco-signoff: $(ECO_FINAL_DIR)/$(DESIGN).gds
	signoff run signoff/twm_eco.toml -D eco=$(ECO_DIR) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/twm_eco

# The project's own checks on the early-release layout, which must keep the base's pins and order
ECO_KEEP := $(addprefix -o ,$(ECO_FINAL_DIR)/$(DESIGN).odb $(ECO_FINAL_DIR)/$(DESIGN).gds $(ECO_FINAL_DIR)/$(DESIGN).def \
	$(ECO_FINAL_DIR)/$(DESIGN).v $(ECO_SYNTH_DIR)/$(DESIGN).v)
own-checks-eco: $(ECO_FINAL_DIR)/$(DESIGN).gds
	$(MAKE) --no-print-directory $(ECO_KEEP) own-checks CLOCK_DIR=$(ECO_FINAL_DIR) CHECK_STAGE=$(ECO_FINAL_DIR) \
	    OWN_CHECKS="$(OWN_CHECKS) check-supply" SUPPLY_START=$(FINAL_DIR)/$(DESIGN).def \
	    START_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN).v CHECKS_OUT=build/checks_eco SIM_ROOT=$(ECO_SRC) SIM_OUT=$(ECO_DIR)/sim

-include flow/lp_eco.mk
