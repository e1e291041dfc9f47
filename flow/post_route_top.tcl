# TIMING REPAIR ON THE ROUTED WIRES
# The global route's estimate read the record memory's read data up to 1 ns
# faster than the extracted wires, so setup, hold and limits are repaired once
# more on extracted parasitics, and the router mends what the repair moved.
# The repair extracts once with the slow corner's capacitance, which sign-off
# reads at 1.12 and the fast corner at 0.88 of the rules' own, so hold keeps
# 60 ps in hand (record C1).
source $::env(FLOW_DIR)/flop_limits.tcl
lower_flop_limits [lindex $::env(SLOW_LIB_FILES) 0]

set ::partition_balance_routed 1
source $::env(FLOW_DIR)/partition_balance_top.tcl
if { $::env(RECORD_CLOCK_TO_DATA) } {
  source $::env(FLOW_DIR)/record_clock_top.tcl
}
source $::env(PNR_ROUTED_REPAIR_TOP_TCL)
source $::env(FLOW_DIR)/route_cleanup.tcl
