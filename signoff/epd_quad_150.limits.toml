kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the partition's planned 17,000

[limits]
ir_drop_pct = 1.0              # partition share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS (150 MHz grade: 6.667 ns vector period; setup uncertainty 3% of each period, hold 50 ps)
[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# OUTLINE (the 133.33 MHz grade's outline, so that the grade is a drop-in replacement)
[[goal]]
figure = "die_area_um2"
max = 1221000
