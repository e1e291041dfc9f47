source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] functional.sdc]
source [file join [file dirname [info script]] scan.sdc]

# FORWARDED CLOCK IN SHIFT
# With test_mode free, aclk_out also carries sclk, so it gets a second forwarded clock here.
create_generated_clock -name aclk_out_scan -add -source [get_ports sclk] -master_clock sclk -divide_by 1 \
  [get_ports aclk_out]

# SCAN CLOCK ON THE ACLK TREE
# aclk, created on the aclk multiplexer's output, stops sclk there, so the
# aclk registers see sclk through this copy, without which shift hold into and
# out of them goes unrepaired. Two clocks on one pin stop the tree builder, so
# the copy comes once the tree is built.
set scan_clocks {sclk aclk_out_scan}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name aclk_scan -add -combinational -source [get_ports sclk] -master_clock sclk \
    [get_pins u_crg/u_aclk_mux/u_cell/X]
  set_propagated_clock [get_clocks aclk_scan]
  # With both corners in one session the copy's latency comes from the slow
  # corner, which read shift hold into the aclk registers 50 to 100 ps better
  # than sign-off's fast corner, so hold into them keeps 100 ps more in hand.
  set_clock_uncertainty -hold 0.15 [get_clocks aclk_scan]
  lappend scan_clocks aclk_scan
}

# CLOCK MODES
# test_mode stays free here so that the tree and the repair see both clock
# sets. The clock muxes pass exactly one set at a time.
set_clock_groups -logically_exclusive -group {vclk aclk aclk_out mclk} -group $scan_clocks

# PARTITION SCAN INPUTS
# Each reaches only its chain's first scan data pin, which scan_en holds off
# outside shift, so only sclk times the path into it, as in the sign-off modes.
set_false_path -from [get_clocks {vclk aclk mclk}] -through [get_pins u_quad*/scan_in*]

# TEST CONTROLS
# Both sign-off modes hold scan_en and test_mode constant, and the tester
# changes them only between shift and capture with the clocks stopped. Their
# 10 ns port budget and the partitions' 10 ns leave no room for the top's wire,
# so only their hold is repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
