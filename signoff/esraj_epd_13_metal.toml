# A metal-only change on release 1.3 of the top, made by make
# metal-change-top: one spare gate's input moves from its tie net to another
# spare's output, and only those two nets are routed again. The variant moved
# has one spare cell moved by three sites, which the frozen check must fail.
include = "signoff/esraj_epd.limits.toml"
design = "designs/esraj_epd_13.json"

[vars]
variant = "patched"
top = "build/release-1.3/flow/esraj_epd"
metal = "build/release-1.3/metal_change/esraj_epd"
quad = "build/release-1.3/flow/epd_quad"
quad_views = "build/release-1.3/flow/epd_quad/abstract"

[files]
synth = "$top/synth/netlist.v"
def = "$metal/esraj_epd_$variant.def"

# FROZEN START
# Cells, Metal1 and below, and the power grid above Metal5 stay as routed.
# The one exception is the new net, whose Via1 onto the driving spare's
# output is counted as a change of Metal1 (the via's enclosure).
[frozen]
start = "$top/final/esraj_epd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Cont", "Metal1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_vclk_00_inv_1_0_y"]
reason = "the net from a spare gate's output to the input of another spare, which lands a Via1 on the unconnected output pin"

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
