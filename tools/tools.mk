# Team tool invocations

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
EQUIV_TOOL   := eqcheck
IMAGE_TOOL   := openroad

THREADS      ?= 8

# Synthesis: the script reads its settings from the environment
SYNTH_RUN     = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# Place and route: one Tcl script a step, run from the project root
PNR_RUN       = $(PNR_TOOL) -no_init -exit

# Reference for equivalence, and the check itself
EQUIV_REF     = $(SYNTH_TOOL) ref --top $(TOP) --remove-port scan_out
EQUIV_RUN     = $(EQUIV_TOOL) --config

# Pictures need the open tool's GUI library, which the router lacks
IMAGE_RUN     = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -no_splash -exit

# Heat maps are filled only with the GUI running, so the script ends with exit
IMAGE_GUI_RUN = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -gui -no_init -no_splash

# Simulation: the team simulator takes Verilator's options for its two-state build
SIM_VERILATE  = poppy verilate

# Simulation in four states: the team simulator compiles and runs a testbench in one command
SIM_FOUR_STATE = poppy sim

# Simulation dump: the option that makes the simulator runner write a waveform file
SIM_DUMP      = +vcd_arrays -vcd

# ECO synthesis: the same script, with its run record in the ECO folder
ECO_SYNTH_RUN = $(SYNTH_TOOL) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl

# Metal-only change on the low-power revision: synthesis of the changed RTL, and
# its new logic mapped onto the spare cells' masters
LP_ECO_SYNTH_RUN = $(SYNTH_TOOL) --run-record $(LP_ECO_SYNTH)/run.json tools/synth.tcl
LP_ECO_MAP_RUN   = $(SYNTH_TOOL) --run-record $(LP_ECO_MAP)/run.json tools/lp_eco_map.tcl
