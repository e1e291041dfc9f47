# PERIODS
set vclk_period 6.6665
set mclk_period 8.0
set sclk_period 20.0

# TOP PORT BUDGETS (min max)
set pattern_in {0.3 3.02}
set edges_out {-0.2 2.31}
set capture_in {0.0 3.6}

# PARTITION PORT BUDGETS (min max)
set lane_in {-0.2 2.9}
set control_in {-0.2 3.56}
set tap_in {-0.2 2.22}
set reset_in {-0.2 2.67}
set lane_out {-0.3 2.22}
set read_out {-0.3 2.67}
