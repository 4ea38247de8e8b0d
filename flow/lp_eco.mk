# ---- Metal-only change: early release on the low-power revision ----
# The low-power revision's sources with the early-release patches, in a copy,
# and the change made on its routed database with its spare cells alone
LP_ECO_DIR      ?= build/lp_eco
LP_ECO_SRC      := $(LP_ECO_DIR)/src
LP_ECO_SYNTH    := $(LP_ECO_DIR)/synth
LP_ECO_MAP      := $(LP_ECO_DIR)/map
LP_ECO_FINAL    := $(LP_ECO_DIR)/final
LP_START        := build/lp/final
LP_ECO_COMMON   := flow/settings.tcl flow/settings_lp.tcl flow/settings_lp_eco.tcl flow/setup.tcl
LP_ECO_WRAPPERS := $(wildcard rtl_lp/*.v)
LP_ECO_WIRE_MARGIN ?= 150
LP_ECO_LOOP_MARGIN ?= 300
LP_ECO_ROUNDS      ?= 20000
SPARE_MASTERS   := INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
	OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R

.PHONY: eco-lp-rtl eco-lp-synth eco-lp-map eco-lp

# Patch a copy, in which the level's memory wrappers take the base's place
$(LP_ECO_DIR)/rtl.sha256: $(ECO_PATCHES) $(ECO_COPIED) $(LP_ECO_WRAPPERS) design_lp.json flow/eco_design.py FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPIED) $(LP_ECO_WRAPPERS) design_lp.json flow/eco_design.py,$(LP_ECO_SRC))

$(LP_ECO_SRC)/design.json: $(LP_ECO_DIR)/rtl.sha256
	rm -rf $(LP_ECO_SRC) && mkdir -p $(LP_ECO_SRC)
	cp -r rtl rtl_lp tb $(LP_ECO_SRC)/
	@rm -f $(LP_ECO_DIR)/patch.log; for patch in $(ECO_PATCHES); do \
	    echo "eco-lp-rtl: applying $$patch"; \
	    patch -p1 --batch --no-backup-if-mismatch -d $(LP_ECO_SRC) < $$patch >> $(LP_ECO_DIR)/patch.log 2>&1 \
	        || { cat $(LP_ECO_DIR)/patch.log; echo "eco-lp-rtl: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@sed 's/^/eco-lp-rtl: /' $(LP_ECO_DIR)/patch.log
	rm -f $(addprefix $(LP_ECO_SRC)/rtl/,$(notdir $(LP_ECO_WRAPPERS)))
	python3 flow/eco_design.py design_lp.json --root $(LP_ECO_SRC) -o $@

eco-lp-rtl: $(LP_ECO_SRC)/design.json

# Synthesis of the changed RTL, the reference for equivalence
$(LP_ECO_SYNTH)/inputs.sha256: $(LP_ECO_SRC)/design.json tools/synth.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(LP_ECO_SRC)/design.json $(LP_ECO_SRC)/rtl/*.v $(LP_ECO_WRAPPERS) tools/synth.tcl $(SDC_FILES),$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE))

$(LP_ECO_SYNTH)/$(DESIGN).v: $(LP_ECO_SYNTH)/inputs.sha256
	rm -rf $(LP_ECO_SYNTH)/stages
	@files="$$(LC_ALL=C ls $(LP_ECO_SRC)/rtl/*.v) $(LP_ECO_WRAPPERS)"; \
	echo "eco-lp-synth: $$(echo $$files | wc -w) RTL files"; \
	RTL_FILES="$$files" SYNTH_DIR=$(LP_ECO_SYNTH) SYNTH_SDC=constraints/func.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(LP_ECO_SYNTH_RUN) > $(LP_ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(LP_ECO_SYNTH)/synth.log; exit 1; }
	@grep -E 'cells|registers' $(LP_ECO_SYNTH)/results.rpt | sed 's/^/eco-lp-synth: /'

eco-lp-synth: $(LP_ECO_SYNTH)/$(DESIGN).v

# The change's logic on the layout's nets, mapped onto spare masters and given spare cells
LP_ECO_MAP_INPUTS := $(LP_START)/$(DESIGN).def $(LP_START)/$(DESIGN).odb $(LP_START)/$(DESIGN).spef $(LP_ECO_SYNTH)/$(DESIGN).v flow/lp_eco_patch.py flow/liberty_pins.py \
	flow/lp_eco_arrivals.tcl flow/corner.tcl checks/spares.py tools/lp_eco_map.tcl constraints/func.sdc
$(LP_ECO_MAP)/inputs.sha256: $(LP_ECO_MAP_INPUTS) FORCE
	$(call content_stamp,$(LP_ECO_MAP_INPUTS),$(SS_LIBS) $(MACRO_LIBS) $(SPARE_MASTERS) $(LP_ECO_WIRE_MARGIN) $(LP_ECO_LOOP_MARGIN) $(LP_ECO_ROUNDS))

$(LP_ECO_MAP)/patch.txt: $(LP_ECO_MAP)/inputs.sha256
	@rm -f $@
	@mkdir -p $(LP_ECO_MAP)
	@python3 flow/lp_eco_patch.py prepare --def $(LP_START)/$(DESIGN).def --liberty $(SS_LIBS) $(MACRO_LIBS) --out $(LP_ECO_MAP) \
	    --synth $(LP_ECO_SYNTH)/$(DESIGN).v \
	    > $(LP_ECO_MAP)/prepare.log || { cat $(LP_ECO_MAP)/prepare.log; exit 1; }
	@cat $(LP_ECO_MAP)/prepare.log
	FLOW_LEVEL=lp_eco FLOW_INPUT=$(LP_START)/$(DESIGN).odb FLOW_SPEF=$(LP_START)/$(DESIGN).spef FLOW_SDC=constraints/func.sdc \
	CORNER_LIBS="$(SS_LIBS)" LP_ECO_BINDINGS=$(LP_ECO_MAP)/bindings.tsv LP_ECO_SDC=$(LP_ECO_MAP)/logic.sdc \
	LP_ECO_SETUP=40 LP_ECO_WIRE_MARGIN=$(LP_ECO_WIRE_MARGIN) LP_ECO_LOOP_MARGIN=$(LP_ECO_LOOP_MARGIN) $(PNR_RUN) -log $(LP_ECO_MAP)/arrivals.log flow/lp_eco_arrivals.tcl > /dev/null \
	    || { tail -20 $(LP_ECO_MAP)/arrivals.log; exit 1; }
	LP_ECO_DIR=$(LP_ECO_MAP) SS_LIBS="$(SS_LIBS)" SPARE_MASTERS="$(SPARE_MASTERS)" $(LP_ECO_MAP_RUN) > $(LP_ECO_MAP)/map.log 2>&1 \
	    || { tail -20 $(LP_ECO_MAP)/map.log; exit 1; }
	@grep -E 'ASAP7|cells' $(LP_ECO_MAP)/cells.rpt | sed 's/^/eco-lp-map: /'
	@python3 flow/lp_eco_patch.py assign --def $(LP_START)/$(DESIGN).def --liberty $(SS_LIBS) $(MACRO_LIBS) \
	    --out $(LP_ECO_MAP) --mapped $(LP_ECO_MAP)/mapped.v --arrivals $(LP_ECO_MAP)/arrivals.log --margin $(LP_ECO_WIRE_MARGIN) --loop-margin $(LP_ECO_LOOP_MARGIN) \
	    --rounds $(LP_ECO_ROUNDS) > $(LP_ECO_MAP)/assign.log || { cat $(LP_ECO_MAP)/assign.log; exit 1; }
	@grep -v -E 'written as|estimated slack at' $(LP_ECO_MAP)/assign.log

eco-lp-map: $(LP_ECO_MAP)/patch.txt

# The patch on the low-power revision's final database, routed incrementally
LP_ECO_INPUTS := $(LP_ECO_MAP)/patch.txt $(LP_START)/$(DESIGN).odb $(LP_ECO_COMMON) flow/lp_eco.tcl flow/incremental_route.tcl flow/report.tcl $(SDC_FILES)
$(LP_ECO_FINAL)/inputs.sha256: $(LP_ECO_INPUTS) FORCE
	$(call content_stamp,$(LP_ECO_INPUTS),$(SS_LIBS) $(FF_LIBS) $(THREADS))

$(LP_ECO_FINAL)/$(DESIGN).odb: $(LP_ECO_FINAL)/inputs.sha256
	FLOW_LEVEL=lp_eco FLOW_INPUT=$(LP_START)/$(DESIGN).odb FLOW_PATCH=$(LP_ECO_MAP)/patch.txt FLOW_SDC=constraints/func.sdc \
	FLOW_OUTPUT=$(LP_ECO_FINAL)/$(DESIGN) $(PNR_RUN) -log $(LP_ECO_FINAL)/lp_eco.log flow/lp_eco.tcl > /dev/null \
	    || { tail -30 $(LP_ECO_FINAL)/lp_eco.log; exit 1; }
	@grep -E '^(lp-eco|timing):' $(LP_ECO_FINAL)/lp_eco.log

$(LP_ECO_FINAL)/$(DESIGN).gds: $(LP_ECO_FINAL)/$(DESIGN).odb
	$(call gds_merge,$(LP_ECO_FINAL))

# Rebuild the low-power layout from the committed files, then change it
eco-lp:
	@$(MAKE) --no-print-directory LEVEL=lp final
	@$(MAKE) --no-print-directory $(LP_ECO_SRC)/design.json $(LP_ECO_SYNTH)/$(DESIGN).v $(LP_ECO_FINAL)/$(DESIGN).gds

# Masks that the change alters, layer by layer against the low-power layout
LP_ECO_MASKS := $(LP_ECO_FINAL)/masks.rst
.PHONY: masks-lp-eco masks-lp-eco-fails own-checks-lp-eco signoff-lp-eco drc-die-lp-eco

masks-lp-eco: $(LP_ECO_FINAL)/$(DESIGN).gds
	$(PYTHON_EXE) flow/mask_diff.py $(LP_START)/$(DESIGN).gds $(LP_ECO_FINAL)/$(DESIGN).gds -o $(LP_ECO_MASKS)

# The comparison must fail on a layout whose cells differ, the base revision's
masks-lp-eco-fails:
	@if $(PYTHON_EXE) flow/mask_diff.py $(LP_START)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).gds -o $(LP_ECO_DIR)/masks_base.rst \
	    > $(LP_ECO_DIR)/masks_base.log 2>&1; then echo "masks-lp-eco-fails: FAIL, the base layout passed"; exit 1; fi
	@grep 'FAIL' $(LP_ECO_DIR)/masks_base.log | head -3
	@echo "masks-lp-eco-fails: pass, the base layout failed"

# The project's own checks on the changed layout: scan, Vt, outline and pins as
# for every level, the supply shapes against the low-power layout, and the spares
LP_ECO_KEEP := $(addprefix -o ,$(LP_ECO_FINAL)/$(DESIGN).odb $(LP_ECO_FINAL)/$(DESIGN).gds $(LP_ECO_FINAL)/$(DESIGN).def \
	$(LP_ECO_FINAL)/$(DESIGN).v $(LP_ECO_SYNTH)/$(DESIGN).v)
own-checks-lp-eco: $(LP_ECO_FINAL)/$(DESIGN).gds
	$(MAKE) --no-print-directory LEVEL=lp $(LP_ECO_KEEP) own-checks CLOCK_DIR=$(LP_ECO_FINAL) CHECK_STAGE=$(LP_ECO_FINAL) \
	    OWN_CHECKS="check-scan check-vt check-outline check-pins check-supply check-spares-changed check-spares-changed-fails" \
	    SUPPLY_START=$(LP_START)/$(DESIGN).def START_NETLIST=$(LP_ECO_SYNTH)/$(DESIGN).v CHECKS_OUT=$(LP_ECO_DIR)/checks \
	    SIM_ROOT=$(LP_ECO_SRC) SIM_OUT=$(LP_ECO_DIR)/sim FLOW_LEVEL=lp_eco TIMING_FROM=$(LP_ECO_FINAL) \
	    MORE_CHECKS="clock-report xcheck timing-groups macro-clocks-lp-eco"
	$(MAKE) --no-print-directory masks-lp-eco masks-lp-eco-fails

# The macro clock test on the changed function, whose early step changes when the calendar's memories are read
.PHONY: macro-clocks-lp-eco
macro-clocks-lp-eco:
	@mkdir -p $(LP_ECO_SRC)/tests && cp -r tests/macro_clocks $(LP_ECO_SRC)/tests/
	@SIM_ROOT=$(LP_ECO_SRC) MACRO_CLOCKS_OUT=$(LP_ECO_DIR)/macro_clocks tests/macro_clocks/run.sh rtl_lp/files.f

# The change's sign-off, which reads the files above
signoff-lp-eco:
	@$(MAKE) --no-print-directory eco-lp
	@status=0; \
	signoff run signoff/twm_lp_eco.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/twm_lp_eco || status=1; \
	$(MAKE) --no-print-directory own-checks-lp-eco || status=1; \
	exit $$status

drc-die-lp-eco:
	@$(MAKE) --no-print-directory drc-die DRC_DIE_GDS=$(LP_ECO_FINAL)/$(DESIGN).gds DRC_DIE_OUT=build/drc_die/lp_eco

# The changed layout's cells by unit, with the used spares apart from the unused ones
.PHONY: pictures-lp-eco
pictures-lp-eco: $(LP_ECO_FINAL)/$(DESIGN).odb
	$(PYTHON_EXE) flow/unit_picture.py --def $(LP_ECO_FINAL)/$(DESIGN).def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --out $(LP_ECO_FINAL)/$(DESIGN)_units.png --caption $(LP_ECO_FINAL)/$(DESIGN)_units.txt --used $(LP_ECO_MAP)/patch.txt \
	    --stage "changed layout, the early-release change on the spare cells" > $(LP_ECO_FINAL)/units.log 2>&1 \
	    || { tail -20 $(LP_ECO_FINAL)/units.log; exit 1; }
	@grep -E '^units: ' $(LP_ECO_FINAL)/units.log

# Equivalence of the changed netlist with the changed RTL's synthesized netlist, scan held off
# The new registers keep their spare flops' names, so the proof starts both designs from the reset.
LP_ECO_EQUIV := $(LP_ECO_DIR)/equiv
.PHONY: eco-lp-equiv handoff-lp-eco
eco-lp-equiv: $(LP_ECO_FINAL)/$(DESIGN).odb $(LP_ECO_SYNTH)/$(DESIGN).v tools/lp_eco_equiv.yaml
	$(call equiv_changed,eco-lp-equiv,$(LP_ECO_SYNTH),$(LP_ECO_FINAL),$(LP_ECO_EQUIV),tools/lp_eco_equiv.yaml)

# Hand-off views of the changed layout, as the early-release revision's are made
handoff-lp-eco: $(LP_ECO_FINAL)/$(DESIGN).gds
	@$(MAKE) --no-print-directory LEVEL=lp handoff REVISION=eco HANDOFF_FROM=$(LP_ECO_FINAL) \
	    HANDOFF_VIEWS=$(LP_ECO_DIR)/handoff/$(DESIGN) HANDOFF_WORK=$(LP_ECO_DIR)/handoff/work ECO_SRC=$(LP_ECO_SRC)

# The changed RTL's bench and coverage on the patched copy of the low-power sources
.PHONY: ci-lp-eco
ci-lp-eco: eco-lp-rtl
	signoff run signoff/twm_lp_eco.toml --only design,bench,coverage --out $(CI_DIR)/lp_eco
