# VCLK
create_clock -name vclk -period $vclk_period -add [get_ports vclk]
set_clock_uncertainty -setup [setup_uncertainty $vclk_period] [get_clocks vclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks vclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# LANE INPUTS
set vclk_at [at_mean_arrival vclk]
set lane_ports [get_ports {in_valid* in_code* in_level* in_tset*}]
set_input_delay {*}$vclk_at -max [lindex $lane_in 1] $lane_ports
set_input_delay {*}$vclk_at -min [lindex $lane_in 0] $lane_ports

# LANE CONTROL AND MEASUREMENT
set control_ports [get_ports {lane_en* meas_en meas_lane*}]
set_input_delay {*}$vclk_at -max [lindex $control_in 1] $control_ports
set_input_delay {*}$vclk_at -min [lindex $control_in 0] $control_ports

# TAP PORT
set tap_ports [get_ports {tap_req tap_we tap_lane* tap_addr* tap_wdata*}]
set_input_delay {*}$vclk_at -max [lindex $tap_in 1] $tap_ports
set_input_delay {*}$vclk_at -min [lindex $tap_in 0] $tap_ports

# RESETS
set resets [get_ports {rst_n srst_n}]
set_input_delay {*}$vclk_at -max [lindex $reset_in 1] $resets
set_input_delay {*}$vclk_at -min [lindex $reset_in 0] $resets

# LANE OUTPUTS
set lane_outputs [get_ports {out_valid* out_code* out_level*}]
set_output_delay {*}$vclk_at -max [lindex $lane_out 1] $lane_outputs
set_output_delay {*}$vclk_at -min [lindex $lane_out 0] $lane_outputs

# TAP READ AND HISTORY
set read_outputs [get_ports {tap_rdata* tap_ack hist_valid hist_data*}]
set_output_delay {*}$vclk_at -max [lindex $read_out 1] $read_outputs
set_output_delay {*}$vclk_at -min [lindex $read_out 0] $read_outputs
