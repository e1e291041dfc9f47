kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the partition's planned 17,000

[limits]
ir_drop_pct = 1.0              # partition share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS (setup uncertainty 3% of each period, hold 50 ps)
[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# OUTLINE (52% utilization at the first placement of the frozen RTL)
[[goal]]
figure = "die_area_um2"
max = 1221000
