`verilator_config

// Placement stitches the scan chains, so scan_in has no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/twm_top.v" -match "*scan_in*"

// The behavioural clock gate holds its enable in a latch, as the cell does
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
