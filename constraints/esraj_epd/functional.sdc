# VCLK
create_clock -name vclk -period $vclk_period [get_ports vclk]
set_clock_uncertainty -setup [setup_uncertainty $vclk_period] [get_clocks vclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks vclk]

# ACLK
set aclk_period [expr {2 * $vclk_period}]
# aclk is every second vclk pulse through the divider's clock gate, so it is
# high for half a vclk period only. It is created on the test multiplexer after
# that gate.
create_generated_clock -name aclk -source [get_ports vclk] -edges {1 2 5} [get_pins u_crg/u_aclk_mux/u_cell/X]
set_clock_uncertainty -setup [setup_uncertainty $aclk_period] [get_clocks aclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks aclk]

# The forwarded copy on aclk_out counts from the aclk mux output.
create_generated_clock -name aclk_out -source [get_pins u_crg/u_aclk_mux/u_cell/X] -master_clock aclk -divide_by 1 \
  [get_ports aclk_out]
set_clock_uncertainty -setup [setup_uncertainty $aclk_period] [get_clocks aclk_out]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks aclk_out]

# MCLK
create_clock -name mclk -period $mclk_period [get_ports mclk]
set_clock_uncertainty -setup [setup_uncertainty $mclk_period] [get_clocks mclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks mclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PATTERN INPUTS
set vclk_at [at_mean_arrival vclk]
set pattern_ports [get_ports {pat_valid* pat_code* pat_level* pat_tset*}]
set_input_delay {*}$vclk_at -max [lindex $pattern_in 1] $pattern_ports
set_input_delay {*}$vclk_at -min [lindex $pattern_in 0] $pattern_ports

# CORRECTED EDGES
set edge_ports [get_ports {edge_valid* edge_code* edge_level*}]
set_output_delay {*}$vclk_at -max [lindex $edges_out 1] $edge_ports
set_output_delay {*}$vclk_at -min [lindex $edges_out 0] $edge_ports

# CAPTURE INPUTS
set mclk_at [at_mean_arrival mclk]
set capture_ports [get_ports {cap_valid cap_tag* cap_error*}]
set_input_delay {*}$mclk_at -max [lindex $capture_in 1] $capture_ports
set_input_delay {*}$mclk_at -min [lindex $capture_in 0] $capture_ports

# AXI4-LITE
set aclk_at [at_mean_arrival aclk]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                       s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                        s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$aclk_at -max [expr {$aclk_period / 2}] $axi_in
set_input_delay {*}$aclk_at -min 0.0 $axi_in
set_output_delay {*}$aclk_at -max [expr {$aclk_period / 2}] $axi_out
set_output_delay {*}$aclk_at -min 0.0 $axi_out

# RESETS
set_input_delay 0.0 -clock vclk [get_ports rst_vclk_n]
set_input_delay 0.0 -clock aclk [get_ports rst_aclk_n]
set_input_delay 0.0 -clock mclk [get_ports rst_mclk_n]
set resets [get_ports {rst_vclk_n rst_aclk_n rst_mclk_n}]
# Resets assert asynchronously at the reset synchronizers, which release them
# in their own domain. A synchronizer's first copy clears its own domain at
# once. Flops that another running domain reads, or that drive a memory's
# inputs, take its second copy, whose assertion is synchronized, so no reset
# reaches another running domain between its clock edges. Only the wire to the
# synchronizers is bounded, and removal is not checked.
set_max_delay $vclk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# MCLK CROSSINGS
# mclk is asynchronous to vclk. Its paths run through Gray-coded pointers and
# two-flop synchronizers, or carry FIFO words that are read only after their
# pointer has been synchronized, so each is bounded to one vclk period and
# not checked for hold.
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks vclk]
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks vclk]
set_false_path -hold -from [get_clocks vclk] -to [get_clocks mclk]
