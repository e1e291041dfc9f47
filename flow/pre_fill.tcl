# REPAIR ON EXTRACTED WIRES AND ROUTE CLEAN-UP
source $::env(PNR_ROUTED_REPAIR_TCL)
source $::env(FLOW_DIR)/route_cleanup.tcl
