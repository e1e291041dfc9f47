kind = "block"
kit = "ihp-sg13g2"
cells = 20000                  # twice the top's own planned 10,000

[limits]
ir_drop_pct = 2.0              # top share of the 3% per rail; partitions hold 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CLOCKS (150 MHz grade: 6.667 ns vector period; setup uncertainty 3% of each period, hold 50 ps)
[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "aclk_out"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]
optional = true

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS (the 133.33 MHz grade's shares of the cycle: pattern 45.3%, edges 34.7%, AXI half of aclk;
# capture stays on the 125 MHz mclk; no minimum is specified for capture and AXI inputs, so hold counts from zero)
[[timing.port]]
name = "pat_*"
modes = ["func"]
input_ns = [0.3, 3.02]

[[timing.port]]
name = "edge_*"
modes = ["func"]
output_ns = [-0.2, 2.31]

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.667]
output_ns = [0.0, 6.667]

# THROUGHPUT AND LATENCY (figures printed by the workload run; unchanged in cycles)
[[goal]]
figure = "bench_edges_per_kcycle"
min = 8000

[[goal]]
figure = "bench_cycles_per_record"
max = 6

[[goal]]
figure = "bench_latency_cycles"
max = 12

# OUTLINE (the 133.33 MHz grade's outline: four partitions at 52% utilization, 1.6:1 with the long side south)
[[goal]]
figure = "die_area_um2"
max = 6617000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
