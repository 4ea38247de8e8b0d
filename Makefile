# Gniezno-TWM implementation

DESIGN  := twm
TOP     := twm_top
BUILD   := build/flow
THREADS ?= 8

include tools/tools.mk

# RTL, less the macros' own models, which are for simulation only
RTL_FILES ?= $(sort $(filter-out rtl/macros/%,$(wildcard rtl/*.v rtl/*.sv)))

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VTS          := R L SL
lib_set       = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
SS_LIBS      := $(call lib_set,SS)
FF_LIBS      := $(call lib_set,FF)
MACROS       := fakeregfile_128x64 fakeram_256x64
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*

FUNC_SDC     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc
SDC_FILES    := $(FUNC_SDC) $(SHIFT_SDC) constraints/twm_io.sdc

export THREADS TOP DESIGN PLATFORM_DIR SS_LIBS FF_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS
SIGNOFF_SDC_DIR := /opt/signoff

SYNTH_DIR := $(BUILD)/synth
FP_DIR    := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CHECK_DIR := $(BUILD)/checks
EQUIV_DIR := $(BUILD)/equiv

FLOW_COMMON := flow/settings.tcl flow/setup.tcl

.PHONY: all synth floorplan place picture ci-flow equiv early check-floorplan check-floorplan-fails clean FORCE
all: place

# Content stamps: each stage's inputs.sha256 is rewritten only when the content of
# its inputs or settings changes, and the stage depends on that file alone.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; { sha256sum $(1); echo '$(2)' | sha256sum; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# ---- Synthesis ----
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	rm -rf $(SYNTH_DIR)/stages
	RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|cells' $(SYNTH_DIR)/results.rpt | head -20 || true

synth: $(SYNTH_DIR)/$(DESIGN).v

# ---- Floorplan, pins, grid, taps and scan swap ----
FP_INPUTS := $(SYNTH_DIR)/$(DESIGN).v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/bands.tcl \
	flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(SDC_FILES)
$(FP_DIR)/inputs.sha256: $(FP_INPUTS) FORCE
	$(call content_stamp,$(FP_INPUTS),$(SS_LIBS) $(FF_LIBS))

$(FP_DIR)/$(DESIGN).odb: $(FP_DIR)/inputs.sha256
	FLOW_NETLIST=$(SYNTH_DIR)/$(DESIGN).v FLOW_SDC="$(FUNC_SDC)" FLOW_OUTPUT=$(FP_DIR)/$(DESIGN) \
	$(PNR_RUN) -log $(FP_DIR)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -30 $(FP_DIR)/floorplan.log; exit 1; }
	@grep -E '^(floorplan|macros|bands|pins|scan):' $(FP_DIR)/floorplan.log

floorplan: $(FP_DIR)/$(DESIGN).odb

# ---- Placement, scan stitch and timing at SS ----
PLACE_INPUTS := $(FP_DIR)/$(DESIGN).odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report.tcl $(SDC_FILES)
$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(SS_LIBS) $(FF_LIBS))

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.sha256
	FLOW_INPUT=$(FP_DIR)/$(DESIGN).odb FLOW_SDC="$(FUNC_SDC)" FLOW_OUTPUT=$(PLACE_DIR)/$(DESIGN) \
	$(PNR_RUN) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null || { tail -30 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(place|scan|timing):' $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(DESIGN).odb

# ---- Picture of the placed layout ----
$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DIR)/$(DESIGN).odb flow/picture.tcl
	FLOW_DEF=$(PLACE_DIR)/$(DESIGN).def FLOW_IMAGE=$@ $(IMAGE_RUN) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	|| { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	@echo "picture: $@"

picture: $(PLACE_DIR)/$(DESIGN).png

# ---- CI: synthesis through global placement, with the flow's own checks ----
ci-flow: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	@for mode in func shift; do \
	    echo "ci-flow: checks in $$mode"; \
	    FLOW_INPUT=$(PLACE_DIR)/$(DESIGN).odb FLOW_MODE=$$mode FLOW_SDC=constraints/$$mode.sdc \
	    $(PNR_RUN) -log $(CHECK_DIR)/ci_$$mode.log flow/ci_checks.tcl > /dev/null; status=$$?; \
	    grep -E '^(check|CHECK)' $(CHECK_DIR)/ci_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails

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
	signoff run signoff/twm.toml --early $(PLACE_DIR)/$(DESIGN).def

# ---- The project's own floorplan and scan check ----
check-floorplan: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	FLOW_INPUT=$(PLACE_DIR)/$(DESIGN).odb $(PNR_RUN) -log $(CHECK_DIR)/floorplan_check.log checks/floorplan_check.tcl > /dev/null; \
	status=$$?; grep -E '^(pass|FAIL|check|floorplan check)' $(CHECK_DIR)/floorplan_check.log; exit $$status

# The check must fail on the bad case kept under tests/cases
check-floorplan-fails: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	@if FLOW_INPUT=$(PLACE_DIR)/$(DESIGN).odb FLOW_CASE=tests/cases/flipped_config_macro.tcl \
	    $(PNR_RUN) -log $(CHECK_DIR)/floorplan_check_bad.log checks/floorplan_check.tcl > /dev/null; then \
	    echo "check-floorplan-fails: the bad case passed"; exit 1; \
	else grep -E '^FAIL' $(CHECK_DIR)/floorplan_check_bad.log; echo "check-floorplan-fails: failed as expected"; fi

# ---- Simulation: sim, bench ----

# ---- Models: model ----

# ---- Sign-off: signoff ----

clean:
	rm -rf $(BUILD)

FORCE:
