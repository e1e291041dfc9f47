# MEMORY CLOCK PINS
# Each pair of tap memories hangs on one leaf of the tree, which reaches them
# about 0.2 ns ahead of the registers. A short chain of buffers in front of
# each memory's clock pins brings them to the registers' arrival, one chain
# for each leaf where the tree splits a memory's two pins. The chain is kept
# out of the repairs, which would size it away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set leaves [dict create]
  foreach pin {A_CLK B_CLK} {
    dict lappend leaves [[[$inst findITerm $pin] getNet] getName] $pin
  }
  dict for {leaf names} $leaves {
    set pins [get_pins [lmap pin $names { string cat [$inst getName] / $pin }]]
    set box [[$inst findITerm [lindex $names 0]] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    foreach cell $::env(MEMORY_CLOCK_BUFFERS) {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name memory_clock \
        -net_name memory_clock -location $location]
      set_dont_touch $buffer
    }
  }
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists. The flow no longer knows its path at this stage.
# The placed constraints time the scan ports from the ideal sclk, and scan.sdc
# adds its own delays with -add_delay, so those are taken off first; left in,
# they padded scan and test inputs with hold buffers that no mode needs.
unset_input_delay -clock [get_clocks sclk] [all_inputs]
unset_output_delay -clock [get_clocks sclk] [all_outputs]
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# Hold into the tap memories is padded to twice the flow's margin, because
# their inputs hold for up to 1 ns and the extraction at sign-off reads their
# short input wires faster. This stays in the flow's own SDC, not in the
# project's constraints.
set memory_clock_pins [get_pins -quiet $::env(MEMORY_CLOCK_PINS)]
if { [llength $memory_clock_pins] == 0 } {
  utl::error FLW 941 "No memory clock pins match $::env(MEMORY_CLOCK_PINS)"
}
set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SLACK_MARGIN)}] $memory_clock_pins
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired with room for the routes to come, then hold, then setup
# again on the paths that hold padding slowed.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold
repair_timing_helper -setup
detailed_placement
source $::env(FLOW_DIR)/port_buffers.tcl
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
