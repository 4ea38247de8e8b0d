# Gniezno-TWM sign-off, the early-release change on the register-file derivative, in metal only
include = "signoff/twm_rf64.limits.toml"
name = "twm_rf64_eco"
design = "$rf64_eco/src/design.json"

# The change's build folder, which make eco-rf64 writes
[vars]
rf64_eco = "build/rf64_eco"

[files]
synth = "$rf64_eco/synth/twm.v"
def = "$rf64_eco/final/twm.def"
gds = "$rf64_eco/final/twm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own behavioural models; views are the kit's
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl_rf64/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Scan is stitched after synthesis; the functional netlist is compared with shift off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, the change's registers take spare scan flops already in the chains, scan_out is tied low in the RTL"

# The derivative's routed layout, with all but the signal wires on M1 to M7 frozen
# The change uses spare cells where they stand and moves no cell, so the base
# layers, the clock tree and the pins stay as they are. M8 and M9 carry only
# the supply grid. Supply shapes on M1 to M7 are compared by make own-checks-rf64-eco.
# make eco-rf64 prints which spare flop each new register takes ("takes spare flop").
[frozen]
start = "build/rf64/final/twm.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "spare_i00_flop_1", "spare_i36_flop_0", "spare_i37_flop_1", "spare_i42_flop_0",
    "spare_i42_flop_1", "spare_i45_flop_0", "spare_i45_flop_1",
    "u_calendar.early*",
    "u_regs.early_en_q*",
    "u_release.idle_count_q*",
]
reason = "a metal-only change: the base layers of the derivative are made, so only signal wires and vias up to M7 may change; the seven spare flops that the new registers use stay on their clock leaves but take the registers' names, so the clock tree's sink list names them anew"

# Resets: each port enters a two-flop synchronizer in each domain that it clears
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset ports, synchronized on both clocks before use"

# AHB-Lite request into the core: toggle through a synchronizer, then the held bundle
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle_q"]
reason = "request toggle of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr_q", "u_ahb.req_write_q", "u_ahb.req_wdata_q"]
reason = "request bundle, held from the toggle until the response returns"

# Core response back to the AHB-Lite side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle_q"]
reason = "response toggle of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
reason = "response data, held from the toggle until the next request"

# Timestamp bits that the calendar never reads
[[allow]]
what = "unread_input"
names = ["ts_now[0]", "ts_now[1]", "ts_now[2]", "ts_now[3]", "ts_now[4]", "ts_now[5]"]
reason = "a wheel tick is 64 ns, so the tick number starts at ts_now[6]"

[[allow]]
what = "unread_input"
names = ["ts_now[26]", "ts_now[27]", "ts_now[28]", "ts_now[29]", "ts_now[30]", "ts_now[31]", "ts_now[32]", "ts_now[33]", "ts_now[34]", "ts_now[35]", "ts_now[36]", "ts_now[37]", "ts_now[38]", "ts_now[39]", "ts_now[40]", "ts_now[41]", "ts_now[42]", "ts_now[43]", "ts_now[44]", "ts_now[45]", "ts_now[46]", "ts_now[47]"]
reason = "ticks are kept modulo 2^20 and compared modulo 2^20, and the refresh sweep keeps every stored tick within half that range"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ (10) and SEQ (11) are both transfers and IDLE (00) and BUSY (01) are not, so only ahb_htrans[1] decides"

# Port environment, and the scan ports and shift mode that the specification's budgets leave out
[[timing.port]]
name = "*"
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Static drop: the sustained workload, with the chip's bumps feeding each rail at one point
# every 21.6 um across the block at mid-height, on the rail's M9 straps
[power]
workload = "test=workload"
sources.VDD = [["M9", 7.68, 51.70], ["M9", 29.28, 51.70], ["M9", 50.88, 51.70], ["M9", 72.48, 51.70], ["M9", 94.08, 51.70], ["M9", 115.68, 51.70], ["M9", 137.28, 51.70], ["M9", 158.88, 51.70], ["M9", 180.48, 51.70], ["M9", 202.08, 51.70]]
sources.VSS = [["M9", 5.08, 51.70], ["M9", 26.68, 51.70], ["M9", 48.28, 51.70], ["M9", 69.88, 51.70], ["M9", 91.48, 51.70], ["M9", 113.08, 51.70], ["M9", 134.68, 51.70], ["M9", 156.28, 51.70], ["M9", 177.88, 51.70], ["M9", 199.48, 51.70]]

# A metal-only change adds, resizes and moves no cell
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
