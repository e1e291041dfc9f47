# VCLK
create_clock -name vclk -period 7.5 -add [get_ports vclk]
set_clock_uncertainty -setup 0.225 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# LANE INPUTS
set vclk_at [at_mean_arrival vclk]
set lane_in [get_ports {in_valid* in_code* in_level* in_tset*}]
set_input_delay {*}$vclk_at -max 2.5 $lane_in
set_input_delay {*}$vclk_at -min -0.2 $lane_in

# LANE CONTROL AND MEASUREMENT
set control_in [get_ports {lane_en* meas_en meas_lane*}]
set_input_delay {*}$vclk_at -max 4.0 $control_in
set_input_delay {*}$vclk_at -min -0.2 $control_in

# TAP PORT
set tap_in [get_ports {tap_req tap_we tap_lane* tap_addr* tap_wdata*}]
set_input_delay {*}$vclk_at -max 2.5 $tap_in
set_input_delay {*}$vclk_at -min -0.2 $tap_in

# RESETS
set resets [get_ports {rst_n srst_n}]
set_input_delay {*}$vclk_at -max 3.0 $resets
set_input_delay {*}$vclk_at -min -0.2 $resets

# LANE OUTPUTS
set lane_out [get_ports {out_valid* out_code* out_level*}]
set_output_delay {*}$vclk_at -max 2.5 $lane_out
set_output_delay {*}$vclk_at -min -0.3 $lane_out

# TAP READ AND HISTORY
set read_out [get_ports {tap_rdata* tap_ack hist_valid hist_data*}]
set_output_delay {*}$vclk_at -max 3.0 $read_out
set_output_delay {*}$vclk_at -min -0.3 $read_out
