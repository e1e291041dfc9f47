# TIMING REPAIR AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before setup and hold are repaired at both corners.
# The placed constraints time the scan ports from the ideal sclk, and scan.sdc
# adds its own delays with -add_delay, so those are taken off first; left in,
# they asked for over a nanosecond of hold padding on scan_en.
unset_input_delay -clock [get_clocks sclk] [all_inputs]
unset_output_delay -clock [get_clocks sclk] [all_outputs]
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)

source $::env(FLOW_DIR)/shift_balance_top.tcl
source $::env(FLOW_DIR)/partition_balance_top.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
source $::env(FLOW_DIR)/port_buffers.tcl
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
