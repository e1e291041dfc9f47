include = ["signoff/esraj_epd.limits.toml", "signoff/esraj_epd_eco132.removed.toml"]
# Release 1.3.2 of the top: the reset mend as a functional ECO on release
# 1.3.1's routed top (make RELEASE=1.3 eco132). Release 1.3.1's bench runs on
# the same RTL and netlists as the variant bench131 (make RELEASE=1.3
# eco132-bench-1.3.1), with -D bench_design=designs/esraj_epd_eco132_bench131.json.
name = "esraj_epd_eco132$variant"
design = "$bench_design"

[vars]
variant = ""
bench_design = "designs/esraj_epd_eco132.json"
top = "build/release-1.3/flow/esraj_epd_eco132"
start = "build/release-1.3/flow/esraj_epd_eco131"
quad = "build/release-1.3/flow/epd_quad"
quad_views = "build/release-1.3/flow/epd_quad/abstract"

[files]
synth = "$top/synth/netlist.v"
def = "$top/final/esraj_epd.def"
gds = "$top/final/esraj_epd.gds"

# FROZEN START
# Every cell of release 1.3.1 stays where it is. The cells under except (in
# the included list, written from the ECO stage's own list) are the buffers
# and inverters of the vclk reset's first copy that the moved reset pins leave
# without a load.
[frozen]
start = "$start/final/esraj_epd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "buffers and inverters of the vclk reset's first copy that the change leaves without a load"

# ECO SIZE
# The patch (build/release-1.3/flow/esraj_epd_eco132/patch/summary.txt) makes
# 11 cells: two flops with their tie cells and clock leaves, and five buffers
# in front of nets of the synchronized vclk reset. Its estimate for repair, one
# buffer for every 400 um of a new net's half perimeter, gave 26 cells in all,
# and the stage's route needed 44, because the FIFO's write-side copy and
# several RULE_FLAGS flops lie 500 to 900 um from the nets they read and the
# repair buffers such wires every 150 to 300 um. cells_added is therefore the
# route's 44, set before the first sign-off run. Ten buffers and inverters of
# the old reset nets lose their loads, 15 with half as many again. Nets: the 9
# that the patch makes, the 10 it empties and the 27 whose pins move, and as
# many again for the start's nets that the router moves aside, 92.
[[goal]]
figure = "cells_added"
max = 44

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 92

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
