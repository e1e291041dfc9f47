include = "signoff/esraj_epd.limits.toml"
# Release 1.3.1 of the top: a metal-only change on release 1.3's routed top,
# made by make RELEASE=1.3 eco131 from the written edits of
# flow/esraj_epd/eco131.edits. Release 1.2's bench runs on the same RTL and
# netlists as the variant bench12 (make RELEASE=1.3 eco131-bench-1.2), with
# -D bench_design=designs/esraj_epd_eco131_bench12.json.
name = "esraj_epd_eco131$variant"
design = "$bench_design"

[vars]
variant = ""
bench_design = "designs/esraj_epd_eco131.json"
top = "build/release-1.3/flow/esraj_epd_eco131"
start = "build/release-1.3/flow/esraj_epd"
quad = "build/release-1.3/flow/epd_quad"
quad_views = "build/release-1.3/flow/epd_quad/abstract"

[files]
synth = "$top/synth/netlist.v"
def = "$top/final/esraj_epd.def"
gds = "$top/final/esraj_epd.gds"

# FROZEN START
# Every cell, the ports and pins, the outline and every layer below Via1 and
# above Metal5 stay as release 1.3 routed them. The nets under except are
# nets of the change alone: the nets that it makes from spare outputs,
# each of which lands a new Via1 on an output pin that was open, and the tie
# net spare_aclk_00_high_0, which the change empties when it takes the
# wide_band flop's RESET_B to the aclk reset, so that its Via1 on the tie
# cell goes with its wire.
[frozen]
start = "$start/final/esraj_epd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement"]
layers = ["Cont", "Metal1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "spare_aclk_00_high_0",
  "spare_aclk_00_mux2_1_0_x",
  "spare_aclk_00_nand2_1_0_y",
  "spare_aclk_00_nor2_1_0_y",
  "spare_aclk_01_buf_1_0_x",
  "spare_aclk_03_buf_1_0_x",
  "spare_aclk_03_inv_1_0_y",
  "spare_aclk_03_nor2_1_0_y",
  "spare_vclk_02_a21oi_1_0_y",
  "spare_vclk_02_inv_1_0_y",
  "spare_vclk_16_buf_1_0_x",
  "spare_vclk_17_buf_1_0_x",
  "spare_vclk_21_inv_1_0_y",
  "spare_vclk_21_mux2_1_0_x",
  "spare_vclk_21_nand2_1_0_y",
  "spare_vclk_21_nand2_1_1_y",
]
reason = "nets of the change: each net made from a spare output lands a new Via1 on that open output pin, a change of Metal1's enclosure, and the emptied tie net loses its wire and the Via1 on its tie cell"

# ECO SIZE
# Set from the edits and release 1.3's DEF before the change is routed
# (Esraj-EPD specification, Release 1.3.1, Plan of the route; make RELEASE=1.3
# eco131-plan, which also holds the except list above to the plan): no cell
# is added, removed, resized or moved. The nets rerouted are the 43 that the
# change makes, connects, cuts back or empties, and the start nets that the
# route moves aside, at most the largest way's ceiling of 972 unheld nets
# whose wire lies in its window.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 43
max = 1015

# MODES
[[mode]]
name = "func"
sdc = ["constraints/esraj_epd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esraj_epd/shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "epd_quad"
lef = "$quad_views/epd_quad.lef"
gds = "$quad/final/epd_quad.gds"
lib = { slow = "$quad_views/epd_quad_slow.lib", typical = "$quad_views/epd_quad_typ.lib", fast = "$quad_views/epd_quad_fast.lib" }
report = "build/release-1.3/signoff/epd_quad_13/report.json"

# POWER
[power]
workload = "test=workload"
mode = "func"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_quad*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties the scan outputs low and wires each scan input straight to its partition"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, transparent while the launching clock is low, where a scan chain passes to another clock tree or into or out of a partition"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the byte offset is not decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_vclk_n", "rst_aclk_n", "rst_mclk_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_crg/u_vclk_reset/chain*", "u_crg/u_mclk_reset/chain*"]
modes = ["func"]
reason = "each side of the capture FIFO also resets with the other, through a synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture/write_gray*", "u_capture/read_gray*", "u_capture/drop_gray*"]
reason = "Gray-coded FIFO pointers and drop count, which change one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_record/cap_accept*"]
reason = "a level that changes only while the FIFO is flushed"

[[crossing]]
scheme = "qualified"
from = ["u_capture/storage*"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

[[crossing]]
scheme = "static"
from = ["rst_vclk_n", "rst_aclk_n", "rst_mclk_n"]
modes = ["shift"]
reason = "the tester holds every reset inactive while the chains shift"
