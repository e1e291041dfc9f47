# SCLK
create_clock -name sclk -period $sclk_period [get_ports sclk]
set_clock_uncertainty -setup [setup_uncertainty $sclk_period] [get_clocks sclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks sclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PORTS
# In shift every flop runs on sclk, so the tester times every data port
# against it, with half the period on each side.
set sclk_at [at_mean_arrival sclk]
set test_in [get_ports {test_mode scan_en scan_in* pat_* cap_* s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata*
                        s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set test_out [get_ports {scan_out* edge_* s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                         s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$sclk_at -add_delay -max [expr {$sclk_period / 2}] $test_in
set_input_delay {*}$sclk_at -add_delay -min 0.0 $test_in
set_output_delay {*}$sclk_at -add_delay -max [expr {$sclk_period / 2}] $test_out
set_output_delay {*}$sclk_at -add_delay -min 0.0 $test_out
