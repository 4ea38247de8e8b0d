# Gniezno-TWM sign-off, early-release revision of the flat block twm
include = "signoff/twm.limits.toml"
name = "twm_eco"
design = "$eco/src/design.json"

# The ECO's build folder, which make eco writes
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/twm.v"
def = "$eco/final/twm.def"
gds = "$eco/final/twm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own behavioural models; views are the kit's
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Scan is stitched after synthesis; the functional netlist is compared with shift off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, the ECO's flops are stitched into the nearest chain, scan_out is tied low in the RTL"

# The base revision's routed layout, fill included, with what the ECO may not touch
# New flops join existing clock leaves, so the tree gains sinks but no cells.
# The gates that fed the old next state of limit_end_q[2] and rdata_q[0], and one
# repair inverter among them, drive nothing after the patch and are removed. make
# eco prints the removed cells ("eco: removed") and fails when they differ from the
# generated names listed here. The ECO's repair resizes the core reset
# synchronizer's second flop, whose load the new logic raises, and it moves by one site. M8 and M9 carry only the supply grid, so they
# and their vias are frozen whole. Supply straps and rails on M1 to M7 share
# their layers with signal wires and are compared by make own-checks-eco.
[frozen]
start = "build/flow/final/twm.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "u_calendar.early*",
    "u_regs.early_en_q*",
    "u_release.idle_count_q*",
    "_35144_", "_35148_", "_35152_", "_35153_", "_35154_", "_35155_", "_35156_",
    "_51888_", "_51889_", "_51890_", "_51891_", "_51892_", "_51893_", "_51894_", "_51895_", "_51896_",
    "rebuffer123",
]
reason = "the early-release flops are new sinks on existing clock leaves, and the listed gates of the old next-state logic were left without a load by the patch and removed"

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
sources.VDD = [["M9", 7.68, 46.71], ["M9", 29.28, 46.71], ["M9", 50.88, 46.71], ["M9", 72.48, 46.71], ["M9", 94.08, 46.71], ["M9", 115.68, 46.71], ["M9", 137.28, 46.71], ["M9", 158.88, 46.71], ["M9", 180.48, 46.71]]
sources.VSS = [["M9", 5.08, 46.71], ["M9", 26.68, 46.71], ["M9", 48.28, 46.71], ["M9", 69.88, 46.71], ["M9", 91.48, 46.71], ["M9", 113.08, 46.71], ["M9", 134.68, 46.71], ["M9", 156.28, 46.71], ["M9", 177.88, 46.71]]

# ECO size: at most 300 cells added, and at most 1% of the base's 39,687 placed
# cells moved
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 396
