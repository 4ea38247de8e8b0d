# Change's logic onto the spare cells' masters
set out $::env(LP_ECO_DIR)

# Read the slow corner and bar every master that no spare has
foreach lib $::env(SS_LIBS) { read_liberty $lib }
set_dont_use *
unset_dont_use $::env(SPARE_MASTERS)

# Time the logic from its inputs' arrivals to its registers' setup
read_rtl -top lp_eco_logic $out/logic.v
read_sdc $out/logic.sdc
synthesize

write_netlist $out/mapped.v
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
