# Flat synthesis of twm_top
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the standard cells before the macros, which are in ns and pF
foreach lib $::env(SS_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Bar cells with no scan twin, scan and gate cells that the flow places itself, and the slivers
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the RTL, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Time the masters that the level names with the cells' derate alone, as its released netlist was
foreach master [expr {[info exists ::env(SYNTH_CELL_DERATE)] ? $::env(SYNTH_CELL_DERATE) : ""}] {
    set_timing_derate -early 0.95 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.05 -cell_delay [get_lib_cells */$master]
}

synthesize -stages $out/stages

write_netlist $out/$::env(DESIGN).v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
