# PERIODS
set vclk_period 7.5
set mclk_period 8.0
set sclk_period 20.0

# TOP PORT BUDGETS (min max)
set pattern_in {0.3 3.4}
set edges_out {-0.2 2.6}
set capture_in {0.0 3.6}

# PARTITION PORT BUDGETS (min max)
set lane_in {-0.2 2.5}
set control_in {-0.2 4.0}
set tap_in {-0.2 2.5}
set reset_in {-0.2 3.0}
set lane_out {-0.3 2.5}
set read_out {-0.3 3.0}
