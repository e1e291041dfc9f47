include = ["signoff/esraj_epd_150.limits.toml", "signoff/esraj_epd_eco150.removed.toml"]
# The 150 MHz grade of the top with release 1.3.2's reset mend, a functional
# ECO on the grade's routed top (make GRADE=150 eco150). The grade's own bench,
# release 1.2's, runs on the same RTL and netlists as the variant bench12
# (make GRADE=150 eco150-bench-1.2), with
# -D bench_design=designs/esraj_epd_eco150_bench12.json.
name = "esraj_epd_eco150$variant"
design = "$bench_design"

[vars]
variant = ""
bench_design = "designs/esraj_epd_eco150.json"
top = "build/grade-150/flow/esraj_epd_eco150"
start = "build/grade-150/flow/esraj_epd"
quad = "build/grade-150/flow/epd_quad"
quad_views = "build/grade-150/flow/epd_quad/abstract"

[files]
synth = "$top/synth/netlist.v"
def = "$top/final/esraj_epd.def"
gds = "$top/final/esraj_epd.gds"

# FROZEN START
# Every cell of the grade's top stays where it is. The cells under except (in
# the included list, written from the ECO stage's own list) are the buffers
# and inverters of the vclk reset's first copy that the moved reset pins leave
# without a load.
[frozen]
start = "$start/final/esraj_epd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "buffers and inverters of the vclk reset's first copy that the change leaves without a load"

# ECO SIZE
# Set from the patch (build/grade-150/flow/esraj_epd_eco150/patch/summary.txt)
# before the first sign-off run of the ECO'd top: two flops with their tie
# cells and clock leaves, and three buffers in front of nets of the
# synchronized vclk reset, 9 cells, and the patch's estimate for repair, one
# buffer for every 400 um of a new net's half perimeter and one hold buffer
# for each new register, 8 more, 17 in all. Three buffers and inverters of the
# old reset nets lose their loads, 4 with half as many again. Nets: the 7 that
# the patch makes, the 3 it empties and the 27 whose pins move, and as many
# again for the start's nets that the router moves aside, 74.
[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 74

# MODES
[[mode]]
name = "func"
sdc = ["constraints/esraj_epd_150/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esraj_epd_150/shift.sdc"]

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
report = "build/grade-150/signoff/epd_quad_150/report.json"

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
reason = "each side of the capture FIFO also resets with the other through a reset synchronizer on its own clock, and takes that synchronizer's copy whose assertion is synchronized, so the other side's reset reaches its flops only at its own clock edges"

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
