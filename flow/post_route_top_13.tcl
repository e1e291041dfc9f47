# OUTPUT HOLD MARGIN
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_output_delay {*}$vclk_at -min [expr {[lindex $edges_out 0] - $::env(TOP_OUTPUT_HOLD_MARGIN)}] \
  [get_ports {edge_valid* edge_code* edge_level*}]

source $::env(FLOW_DIR)/post_route_top.tcl
