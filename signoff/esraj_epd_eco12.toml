include = ["signoff/esraj_epd.limits.toml", "signoff/esraj_epd_eco12.removed.toml"]
# The benches of releases 1.0 and 1.1 run on the same RTL and netlists as the
# variants bench10 and bench11 (make eco12-bench-1.0 and eco12-bench-1.1), with
# -D bench_design=designs/esraj_epd_eco12_bench10.json or _bench11.json.
name = "esraj_epd_eco12$variant"
design = "$bench_design"

[vars]
variant = ""
bench_design = "designs/esraj_epd_eco12.json"
top = "build/flow/esraj_epd_eco12"
quad = "build/flow/epd_quad"
quad_views = "build/flow/epd_quad/abstract"

[files]
synth = "$top/synth/netlist.v"
def = "$top/final/esraj_epd.def"
gds = "$top/final/esraj_epd.gds"

# FROZEN START
# Release 1.2 is an ECO on the routed top of release 1.1, and changes the LMS
# engine alone. The cells under except (in the included list, written from the
# ECO stage's own list) are the cells of the changed registers' old fan-in
# cones that nothing reads any more, and the repair and hold buffers on their
# nets.
[frozen]
start = "build/flow/esraj_epd_eco/final/esraj_epd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "cells of the old fan-in cones of the registers that the change rewrites, left without a load"

# ECO SIZE
# Set from the patch before the first sign-off run of the ECO'd top, with the
# factors of release 1.1 (record E1). The patch creates 214 cells: 8
# registers, 155 cone cells (89 new, 66 copies of old cells read under a
# substitution), 50 buffers and inverters in front of start nets and a clock
# leaf; half as many again for repair gives 321. It removes 15 cells of the
# old cones, and half as many again for their repair and hold buffers gives
# 23. Nets: 215 that it creates or connects, 15 of the removed cones, about
# 190 start nets whose pins move (95 that lose a pin and as many that gain
# one), 107 for repair, and half of the created and moved ones again for the
# start's nets that the router moves aside (203), 730 in all. No start cell
# may be resized or moved.
[[goal]]
figure = "cells_added"
max = 321

[[goal]]
figure = "cells_removed"
max = 23

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 730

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
