# A metal-only change on release 1.3 of the partition, made by make
# metal-change-quad: one spare gate's input moves from its tie net to another
# spare's output, and only those two nets are routed again. The variant moved
# has one spare cell moved by three sites, which the frozen check must fail.
include = "signoff/epd_quad.limits.toml"
design = "designs/epd_quad_13.json"

[vars]
variant = "patched"
quad = "build/release-1.3/flow/epd_quad"
metal = "build/release-1.3/metal_change/epd_quad"

[files]
synth = "$quad/synth/netlist.v"
def = "$metal/epd_quad_$variant.def"

# FROZEN START
# Cells, Metal1 and below, and the power grid above Metal5 stay as routed.
# The one exception is the new net, whose Via1 onto the driving spare's
# output is counted as a change of Metal1 (the via's enclosure).
[frozen]
start = "$quad/final/epd_quad.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Cont", "Metal1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_lanes01_inv_1_0_y"]
reason = "the net from a spare gate's output to the input of another spare, which lands a Via1 on the unconnected output pin"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/epd_quad/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epd_quad/shift.sdc"]

# PORT BUDGETS (against the mean vclk arrival inside the partition)
[[timing.port]]
name = ["in_valid", "in_code", "in_level", "in_tset"]
modes = ["func"]
input_ns = [-0.2, 2.5]

[[timing.port]]
name = ["lane_en", "meas_en", "meas_lane"]
modes = ["func"]
input_ns = [-0.2, 4.0]

[[timing.port]]
name = ["tap_req", "tap_we", "tap_lane", "tap_addr", "tap_wdata"]
modes = ["func"]
input_ns = [-0.2, 2.5]

[[timing.port]]
name = ["rst_n", "srst_n"]
modes = ["func"]
input_ns = [-0.2, 3.0]

[[timing.port]]
name = ["out_valid", "out_code", "out_level"]
modes = ["func"]
output_ns = [-0.3, 2.5]

[[timing.port]]
name = ["tap_rdata", "tap_ack", "hist_valid", "hist_data"]
modes = ["func"]
output_ns = [-0.3, 3.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [-0.2, 10.0]
output_ns = [-0.3, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.2, 10.0]
output_ns = [-0.3, 10.0]

[[timing.port]]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition is tested inside the top's bench, whose record memory needs its model
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# POWER
[power]
workload = "test=workload"
mode = "func"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties the scan outputs low"

# DECKS
# The kit's extra rules run here too, although a release leaves them out above
# 10,000 cells, because the top reads the partition as a black box.
[decks]
extra_rules = true
