# ---- Metal-only change: early release on a routed level with spare cells ----
# The level's sources with the early-release patches, in a copy, and the change
# made on its routed database with its spare cells alone. The low-power revision
# (make eco-lp) and the register-file derivative (make eco-rf64) share this stage;
# the level's design file and file list give its wrappers and models.
CHANGE_LEVELS   := lp rf64
LP_ECO_DIR      ?= build/$(LEVEL)_eco
LP_ECO_SRC      := $(LP_ECO_DIR)/src
LP_ECO_SYNTH    := $(LP_ECO_DIR)/synth
LP_ECO_MAP      := $(LP_ECO_DIR)/map
LP_ECO_FINAL    := $(LP_ECO_DIR)/final
LP_START        := $(FINAL_DIR)
LP_ECO_COMMON   := $(sort flow/settings.tcl flow/settings_lp.tcl $(LEVEL_SETTINGS) flow/settings_$(LEVEL)_eco.tcl flow/setup.tcl)
LP_ECO_WRAPPERS := $(filter-out rtl/%,$(RTL_FILES))
LP_ECO_FOLDERS  := $(sort $(patsubst %/,%,$(dir $(filter-out rtl/% tb/%,$(shell grep -v '^\#' $(SIM_FILE_LIST) 2>/dev/null)))))
LP_ECO_OWN      := $(SIM_FILE_LIST) $(filter-out rtl/%,$(shell grep -v '^\#' $(SIM_FILE_LIST) 2>/dev/null))
# Time kept for the wires between islands on the other outputs, in ps; on the
# derivative each spare stage of the idle count took 126 to 175 ps routed, against
# 20 to 45 ps in the mapping, so its mapping keeps room for about three stages
LP_ECO_WIRE_MARGIN_lp   := 150
LP_ECO_WIRE_MARGIN_rf64 := 300
LP_ECO_WIRE_MARGIN ?= $(LP_ECO_WIRE_MARGIN_$(LEVEL))
LP_ECO_ROUNDS      ?= 20000
# Time kept for the wires between islands on the drain-position loop, in ps, set
# by trial on the routed loop (run 70); the island distances bound it but do not
# fix it.
LP_ECO_LOOP_MARGIN      ?= 600
# Reach of each unit's spares in um; the derivative's bound unit takes the spare
# check's reach, the feasibility table's first step at which each class suffices
LP_ECO_REACH_lp    := bound=30 regs=40 release=40 shared=60
LP_ECO_REACH_rf64  := bound=$(BOUND_REACH) regs=40 release=40 shared=60
LP_ECO_REACH       ?= $(LP_ECO_REACH_$(LEVEL))
# Most loads that one spare buffer repeats on the derivative; empty for no split
LP_ECO_REPEATER_LOADS_rf64 := 6
LP_ECO_REPEATER_LOADS ?= $(LP_ECO_REPEATER_LOADS_$(LEVEL))
# Repeat again after the last refinement, since on the derivative it moved a load
# of a spare flop's output 50 um away, past the flop's drive (376 ps of slew)
LP_ECO_REPEAT_AFTER_rf64 := yes
LP_ECO_REPEAT_AFTER ?= $(LP_ECO_REPEAT_AFTER_$(LEVEL))
SPARE_MASTERS   := INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
	OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R
CHANGE_ONLY      = @test -n "$(filter $(CHANGE_LEVELS),$(LEVEL))" || { echo "$@: FAIL, LEVEL is one of $(CHANGE_LEVELS), not $(LEVEL)"; exit 1; }

.PHONY: change-rtl change-synth change-map change change-masks change-masks-fails change-own-checks change-macro-clocks \
	change-signoff change-drc-die change-pictures change-equiv change-handoff ci-change

# Patch a copy, in which the level's memory wrappers take the base's place
$(LP_ECO_DIR)/rtl.sha256: $(ECO_PATCHES) $(ECO_COPIED) $(LP_ECO_WRAPPERS) $(LP_ECO_OWN) $(DESIGN_FILE) flow/eco_design.py FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPIED) $(LP_ECO_WRAPPERS) $(LP_ECO_OWN) $(DESIGN_FILE) flow/eco_design.py,$(LP_ECO_SRC))

$(LP_ECO_SRC)/design.json: $(LP_ECO_DIR)/rtl.sha256
	rm -rf $(LP_ECO_SRC) && mkdir -p $(LP_ECO_SRC)
	cp -r rtl $(LP_ECO_FOLDERS) tb $(LP_ECO_SRC)/
	@rm -f $(LP_ECO_DIR)/patch.log; for patch in $(ECO_PATCHES); do \
	    echo "change-rtl: applying $$patch"; \
	    patch -p1 --batch --no-backup-if-mismatch -d $(LP_ECO_SRC) < $$patch >> $(LP_ECO_DIR)/patch.log 2>&1 \
	        || { cat $(LP_ECO_DIR)/patch.log; echo "change-rtl: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@sed 's/^/change-rtl: /' $(LP_ECO_DIR)/patch.log
	@if grep -E '^patching file ' $(LP_ECO_DIR)/patch.log | grep -v -E '^patching file (rtl|tb)/[^/]*$$'; then \
	    echo "change-rtl: FAIL, a patch reaches outside rtl/ and tb/"; exit 1; fi
	rm -f $(addprefix $(LP_ECO_SRC)/rtl/,$(notdir $(LP_ECO_WRAPPERS)))
	python3 flow/eco_design.py $(DESIGN_FILE) --root $(LP_ECO_SRC) -o $@

change-rtl: $(LP_ECO_SRC)/design.json

# Synthesis of the changed RTL, the reference for equivalence; the level's models stay out
$(LP_ECO_SYNTH)/inputs.sha256: $(LP_ECO_SRC)/design.json tools/synth.tcl $(SDC_FILES) FORCE
	$(call content_stamp,$(LP_ECO_SRC)/design.json $(LP_ECO_SRC)/rtl/*.v $(LP_ECO_WRAPPERS) tools/synth.tcl $(SDC_FILES),$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE))

$(LP_ECO_SYNTH)/$(DESIGN).v: $(LP_ECO_SYNTH)/inputs.sha256
	rm -rf $(LP_ECO_SYNTH)/stages
	@files="$$(LC_ALL=C ls $(LP_ECO_SRC)/rtl/*.v) $(LP_ECO_WRAPPERS)"; \
	echo "change-synth: $$(echo $$files | wc -w) RTL files"; \
	RTL_FILES="$$files" SYNTH_DIR=$(LP_ECO_SYNTH) SYNTH_SDC=constraints/func.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(LP_ECO_SYNTH_RUN) > $(LP_ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(LP_ECO_SYNTH)/synth.log; exit 1; }
	@grep -E 'cells|registers' $(LP_ECO_SYNTH)/results.rpt | sed 's/^/change-synth: /'

change-synth: $(LP_ECO_SYNTH)/$(DESIGN).v

# The change's logic on the layout's nets, mapped onto spare masters and given spare cells
LP_ECO_MAP_INPUTS := $(LP_START)/$(DESIGN).def $(LP_START)/$(DESIGN).odb $(LP_START)/$(DESIGN).spef $(LP_ECO_SYNTH)/$(DESIGN).v flow/lp_eco_patch.py flow/liberty_pins.py \
	flow/lp_eco_arrivals.tcl flow/corner.tcl checks/spares.py tools/lp_eco_map.tcl constraints/func.sdc
$(LP_ECO_MAP)/inputs.sha256: $(LP_ECO_MAP_INPUTS) FORCE
	$(call content_stamp,$(LP_ECO_MAP_INPUTS),$(SS_LIBS) $(MACRO_LIBS) $(SPARE_MASTERS) $(LP_ECO_WIRE_MARGIN) $(LP_ECO_LOOP_MARGIN) $(LP_ECO_ROUNDS) $(LP_ECO_REACH) $(LP_ECO_REPEATER_LOADS) $(LP_ECO_REPEAT_AFTER))

$(LP_ECO_MAP)/patch.txt: $(LP_ECO_MAP)/inputs.sha256
	@rm -f $@
	@mkdir -p $(LP_ECO_MAP)
	@python3 flow/lp_eco_patch.py prepare --def $(LP_START)/$(DESIGN).def --liberty $(SS_LIBS) $(MACRO_LIBS) --out $(LP_ECO_MAP) \
	    --synth $(LP_ECO_SYNTH)/$(DESIGN).v \
	    > $(LP_ECO_MAP)/prepare.log || { cat $(LP_ECO_MAP)/prepare.log; exit 1; }
	@cat $(LP_ECO_MAP)/prepare.log
	FLOW_LEVEL=$(LEVEL)_eco FLOW_INPUT=$(LP_START)/$(DESIGN).odb FLOW_SPEF=$(LP_START)/$(DESIGN).spef FLOW_SDC=constraints/func.sdc \
	CORNER_LIBS="$(SS_LIBS)" LP_ECO_BINDINGS=$(LP_ECO_MAP)/bindings.tsv LP_ECO_SDC=$(LP_ECO_MAP)/logic.sdc \
	LP_ECO_SETUP=40 LP_ECO_WIRE_MARGIN=$(LP_ECO_WIRE_MARGIN) LP_ECO_LOOP_MARGIN=$(LP_ECO_LOOP_MARGIN) $(PNR_RUN) -log $(LP_ECO_MAP)/arrivals.log flow/lp_eco_arrivals.tcl > /dev/null \
	    || { tail -20 $(LP_ECO_MAP)/arrivals.log; exit 1; }
	LP_ECO_DIR=$(LP_ECO_MAP) SS_LIBS="$(SS_LIBS)" SPARE_MASTERS="$(SPARE_MASTERS)" $(LP_ECO_MAP_RUN) > $(LP_ECO_MAP)/map.log 2>&1 \
	    || { tail -20 $(LP_ECO_MAP)/map.log; exit 1; }
	@grep -E 'ASAP7|cells' $(LP_ECO_MAP)/cells.rpt | sed 's/^/change-map: /'
	@python3 flow/lp_eco_patch.py assign --def $(LP_START)/$(DESIGN).def --liberty $(SS_LIBS) $(MACRO_LIBS) \
	    --out $(LP_ECO_MAP) --mapped $(LP_ECO_MAP)/mapped.v --arrivals $(LP_ECO_MAP)/arrivals.log --margin $(LP_ECO_WIRE_MARGIN) --loop-margin $(LP_ECO_LOOP_MARGIN) \
	    --rounds $(LP_ECO_ROUNDS) --reach $(LP_ECO_REACH) --net-prefix $(LEVEL)_eco $(if $(LP_ECO_REPEATER_LOADS),--repeater-loads $(LP_ECO_REPEATER_LOADS)) $(if $(LP_ECO_REPEAT_AFTER),--repeat-after-refine) > $(LP_ECO_MAP)/assign.log || { cat $(LP_ECO_MAP)/assign.log; exit 1; }
	@grep -v -E 'written as|estimated slack at' $(LP_ECO_MAP)/assign.log

change-map: $(LP_ECO_MAP)/patch.txt

# The patch on the level's final database, routed incrementally
LP_ECO_INPUTS := $(LP_ECO_MAP)/patch.txt $(LP_START)/$(DESIGN).odb $(LP_ECO_COMMON) flow/lp_eco.tcl flow/incremental_route.tcl flow/report.tcl $(SDC_FILES)
$(LP_ECO_FINAL)/inputs.sha256: $(LP_ECO_INPUTS) FORCE
	$(call content_stamp,$(LP_ECO_INPUTS),$(SS_LIBS) $(FF_LIBS) $(THREADS))

$(LP_ECO_FINAL)/$(DESIGN).odb: $(LP_ECO_FINAL)/inputs.sha256
	FLOW_LEVEL=$(LEVEL)_eco FLOW_INPUT=$(LP_START)/$(DESIGN).odb FLOW_PATCH=$(LP_ECO_MAP)/patch.txt FLOW_SDC=constraints/func.sdc \
	FLOW_OUTPUT=$(LP_ECO_FINAL)/$(DESIGN) $(PNR_RUN) -log $(LP_ECO_FINAL)/lp_eco.log flow/lp_eco.tcl > /dev/null \
	    || { tail -30 $(LP_ECO_FINAL)/lp_eco.log; exit 1; }
	@grep -E '^(metal-eco|timing):' $(LP_ECO_FINAL)/lp_eco.log

$(LP_ECO_FINAL)/$(DESIGN).gds: $(LP_ECO_FINAL)/$(DESIGN).odb
	$(call gds_merge,$(LP_ECO_FINAL))

# Rebuild the level's layout from the committed files, then change it
change:
	$(CHANGE_ONLY)
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) final
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(LP_ECO_SRC)/design.json $(LP_ECO_SYNTH)/$(DESIGN).v $(LP_ECO_FINAL)/$(DESIGN).gds

# The drain-position loop and the other groups on the assignment's placement estimate,
# after the incremental global route and on the final extraction
CHANGE_STAGES = assigned:$(LP_ECO_FINAL)/$(DESIGN).assigned.odb:placement global_route:$(LP_ECO_FINAL)/$(DESIGN).global.odb:placement \
	final:$(LP_ECO_FINAL)/$(DESIGN).odb:$(LP_ECO_FINAL)/$(DESIGN).spef
change-timing-stages: $(LP_ECO_FINAL)/$(DESIGN).odb
	$(CHANGE_ONLY)
	@status=0; for entry in $(CHANGE_STAGES); do \
	    set -- $$(echo $$entry | tr : ' '); \
	    for corner in ss ff; do \
	        echo "change-timing-stages: $$1 at $$corner"; \
	        $(MAKE) --no-print-directory LEVEL=$(LEVEL) timing-groups FLOW_LEVEL=$(LEVEL)_eco TIMING_DB=$$2 TIMING_SPEF=$$3 \
	            TIMING_CORNER=$$corner TIMING_OUT=$(LP_ECO_DIR)/timing/$$1 || status=1; \
	    done; \
	done; exit $$status

# Masks that the change alters, layer by layer against the level's layout
LP_ECO_MASKS := $(LP_ECO_FINAL)/masks.rst
change-masks: $(LP_ECO_FINAL)/$(DESIGN).gds
	$(CHANGE_ONLY)
	$(PYTHON_EXE) flow/mask_diff.py $(LP_START)/$(DESIGN).gds $(LP_ECO_FINAL)/$(DESIGN).gds -o $(LP_ECO_MASKS)

# The comparison must fail on a layout whose cells differ, the base revision's
change-masks-fails:
	$(CHANGE_ONLY)
	@$(MAKE) --no-print-directory LEVEL=base build/flow/final/$(DESIGN).gds
	@if $(PYTHON_EXE) flow/mask_diff.py $(LP_START)/$(DESIGN).gds build/flow/final/$(DESIGN).gds -o $(LP_ECO_DIR)/masks_base.rst \
	    > $(LP_ECO_DIR)/masks_base.log 2>&1; then echo "$@: FAIL, the base layout passed"; exit 1; fi
	@grep 'FAIL' $(LP_ECO_DIR)/masks_base.log | head -3
	@echo "$@: pass, the base layout failed"

# The project's own checks on the changed layout: scan, Vt, outline and pins as
# for every level, the supply shapes against the level's layout, and the spares
LP_ECO_KEEP := $(addprefix -o ,$(LP_ECO_FINAL)/$(DESIGN).odb $(LP_ECO_FINAL)/$(DESIGN).gds $(LP_ECO_FINAL)/$(DESIGN).def \
	$(LP_ECO_FINAL)/$(DESIGN).v $(LP_ECO_SYNTH)/$(DESIGN).v)
change-own-checks: $(LP_ECO_FINAL)/$(DESIGN).gds
	$(CHANGE_ONLY)
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) $(LP_ECO_KEEP) own-checks CLOCK_DIR=$(LP_ECO_FINAL) CHECK_STAGE=$(LP_ECO_FINAL) \
	    OWN_CHECKS="check-scan check-vt check-outline check-pins check-supply check-spares-changed check-spares-changed-fails" \
	    SUPPLY_START=$(LP_START)/$(DESIGN).def SPARES_START=$(LP_START)/$(DESIGN).def START_NETLIST=$(LP_ECO_SYNTH)/$(DESIGN).v \
	    CHECKS_OUT=$(LP_ECO_DIR)/checks SIM_ROOT=$(LP_ECO_SRC) SIM_OUT=$(LP_ECO_DIR)/sim FLOW_LEVEL=$(LEVEL)_eco TIMING_FROM=$(LP_ECO_FINAL) \
	    MORE_CHECKS="clock-report xcheck timing-groups change-macro-clocks"
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) change-masks change-masks-fails

# The macro clock test on the changed function, whose early step changes when the
# calendar's memories are read, with the level's bind and pins
change-macro-clocks:
	$(CHANGE_ONLY)
	@mkdir -p $(LP_ECO_SRC)/tests && cp -r tests/macro_clocks $(LP_ECO_SRC)/tests/
	@$(MACRO_CLOCKS_ENV_$(LEVEL)) SIM_ROOT=$(LP_ECO_SRC) MACRO_CLOCKS_OUT=$(LP_ECO_DIR)/macro_clocks tests/macro_clocks/run.sh $(SIM_FILE_LIST)

# The change's sign-off, which reads the files above
change-signoff:
	$(CHANGE_ONLY)
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) change
	@status=0; \
	signoff run signoff/twm_$(LEVEL)_eco.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/twm_$(LEVEL)_eco || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) change-own-checks || status=1; \
	exit $$status

change-drc-die:
	$(CHANGE_ONLY)
	@$(MAKE) --no-print-directory drc-die DRC_DIE_GDS=$(LP_ECO_FINAL)/$(DESIGN).gds DRC_DIE_OUT=build/drc_die/$(LEVEL)_eco DRC_CONFIG=signoff/twm_$(LEVEL)_eco.toml

# The changed layout's cells by unit, with the used spares apart from the unused ones
change-pictures: $(LP_ECO_FINAL)/$(DESIGN).odb
	$(CHANGE_ONLY)
	$(PYTHON_EXE) flow/unit_picture.py --def $(LP_ECO_FINAL)/$(DESIGN).def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	    --out $(LP_ECO_FINAL)/$(DESIGN)_units.png --caption $(LP_ECO_FINAL)/$(DESIGN)_units.txt --used $(LP_ECO_MAP)/patch.txt \
	    --stage "changed layout, the early-release change on the spare cells" > $(LP_ECO_FINAL)/units.log 2>&1 \
	    || { tail -20 $(LP_ECO_FINAL)/units.log; exit 1; }
	@grep -E '^units: ' $(LP_ECO_FINAL)/units.log

# Equivalence of the changed netlist with the changed RTL's synthesized netlist, scan held off
# The new registers keep their spare flops' names, so the proof starts both designs from the reset.
LP_ECO_EQUIV := $(LP_ECO_DIR)/equiv
change-equiv: $(LP_ECO_FINAL)/$(DESIGN).odb $(LP_ECO_SYNTH)/$(DESIGN).v tools/lp_eco_equiv.yaml
	$(CHANGE_ONLY)
	$(call equiv_changed,$@,$(LP_ECO_SYNTH),$(LP_ECO_FINAL),$(LP_ECO_EQUIV),tools/lp_eco_equiv.yaml)

# Hand-off views of the changed layout, as the early-release revision's are made
change-handoff: $(LP_ECO_FINAL)/$(DESIGN).gds
	$(CHANGE_ONLY)
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) handoff REVISION=eco HANDOFF_FROM=$(LP_ECO_FINAL) \
	    HANDOFF_VIEWS=$(LP_ECO_DIR)/handoff/$(DESIGN) HANDOFF_WORK=$(LP_ECO_DIR)/handoff/work ECO_SRC=$(LP_ECO_SRC)

# The changed RTL's bench and coverage on the patched copy of the level's sources
ci-change: change-rtl
	signoff run signoff/twm_$(LEVEL)_eco.toml --only design,bench,coverage --out $(CI_DIR)/$(LEVEL)_eco

# Each change's targets by level: eco-lp and eco-rf64 build the change, and
# signoff-, drc-die-, handoff-, pictures-, own-checks-, masks-, macro-clocks-, timing-stages- and
# ci- with -lp-eco or -rf64-eco run the steps above for it; eco-lp-equiv and eco-rf64-equiv prove it
.PHONY: $(CHANGE_LEVELS:%=eco-%) $(CHANGE_LEVELS:%=eco-%-equiv) $(CHANGE_LEVELS:%=eco-%-map) $(CHANGE_LEVELS:%=eco-%-rtl) $(CHANGE_LEVELS:%=eco-%-synth) \
	$(foreach step,signoff drc-die handoff pictures own-checks masks ci macro-clocks timing-stages,$(CHANGE_LEVELS:%=$(step)-%-eco)) \
	$(CHANGE_LEVELS:%=masks-%-eco-fails)
$(CHANGE_LEVELS:%=eco-%): eco-%:
	@$(MAKE) --no-print-directory LEVEL=$* change
$(CHANGE_LEVELS:%=eco-%-rtl): eco-%-rtl:
	@$(MAKE) --no-print-directory LEVEL=$* change-rtl
$(CHANGE_LEVELS:%=eco-%-synth): eco-%-synth:
	@$(MAKE) --no-print-directory LEVEL=$* change-synth
$(CHANGE_LEVELS:%=eco-%-map): eco-%-map:
	@$(MAKE) --no-print-directory LEVEL=$* change-map
$(CHANGE_LEVELS:%=eco-%-equiv): eco-%-equiv:
	@$(MAKE) --no-print-directory LEVEL=$* change-equiv
$(CHANGE_LEVELS:%=signoff-%-eco): signoff-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* change-signoff
$(CHANGE_LEVELS:%=drc-die-%-eco): drc-die-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* change-drc-die
$(CHANGE_LEVELS:%=handoff-%-eco): handoff-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* change-handoff
$(CHANGE_LEVELS:%=pictures-%-eco): pictures-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* change-pictures
$(CHANGE_LEVELS:%=own-checks-%-eco): own-checks-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* change-own-checks
$(CHANGE_LEVELS:%=masks-%-eco): masks-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* change-masks
$(CHANGE_LEVELS:%=masks-%-eco-fails): masks-%-eco-fails:
	@$(MAKE) --no-print-directory LEVEL=$* change-masks-fails
$(CHANGE_LEVELS:%=macro-clocks-%-eco): macro-clocks-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* change-macro-clocks
$(CHANGE_LEVELS:%=timing-stages-%-eco): timing-stages-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* change-timing-stages
$(CHANGE_LEVELS:%=ci-%-eco): ci-%-eco:
	@$(MAKE) --no-print-directory LEVEL=$* ci-change
