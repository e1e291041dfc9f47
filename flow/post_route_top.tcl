# TIMING REPAIR ON THE ROUTED WIRES
# The global route's estimate read the record memory's read data up to 1 ns
# faster than the extracted wires, so setup, hold and limits are repaired once
# more on extracted parasitics, and the router mends what the repair moved.
# The repair extracts once with the slow corner's capacitance, which sign-off
# reads at 1.12 and the fast corner at 0.88 of the rules' own, so hold keeps
# 60 ps in hand (record C1).
set margin [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]

# Flops are the drivers whose limit long routed wires reach, and the repair
# judges limits without a margin, so their limit is lowered by it here. The
# limit is read from the slow Liberty, whose only limited pin is Q.
set liberty [open [lindex $::env(SLOW_LIB_FILES) 0]]
set text [read $liberty]
close $liberty
foreach master {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} {
  set start [string first "cell ($master)" $text]
  if { $start < 0 || ![regexp -start $start {max_capacitance : ([0-9.]+)} $text -> limit] } {
    utl::error FLW 981 "No capacitance limit for $master in [lindex $::env(SLOW_LIB_FILES) 0]"
  }
  set flops [get_cells -quiet -filter "ref_name == $master"]
  if { [llength $flops] } {
    set_max_capacitance [expr {$limit * $margin}] [get_pins -of_objects $flops -filter "direction == output"]
  }
}

set ::partition_balance_routed 1
source $::env(FLOW_DIR)/partition_balance_top.tcl
source $::env(PNR_ROUTED_REPAIR_TOP_TCL)
source $::env(FLOW_DIR)/route_cleanup.tcl
