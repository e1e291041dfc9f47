# SCLK
# In shift mode the top sends sclk into the vclk port.
create_clock -name sclk -period $sclk_period -add [get_ports vclk]
set_clock_uncertainty -setup [setup_uncertainty $sclk_period] [get_clocks sclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PORTS
# Every data port is timed against sclk in shift. The minimum delays are the
# functional ones, since the top's registers sit on the same balanced tree.
set sclk_at [at_mean_arrival sclk]
set test_in [get_ports {test_mode scan_en scan_in* in_* lane_en* meas_* tap_req tap_we tap_lane* tap_addr* tap_wdata*
                        rst_n srst_n}]
set test_out [get_ports {scan_out* out_* tap_rdata* tap_ack hist_*}]
set_input_delay {*}$sclk_at -add_delay -max [expr {$sclk_period / 2}] $test_in
set_input_delay {*}$sclk_at -add_delay -min [lindex $lane_in 0] $test_in
set_output_delay {*}$sclk_at -add_delay -max [expr {$sclk_period / 2}] $test_out
set_output_delay {*}$sclk_at -add_delay -min [lindex $lane_out 0] $test_out
