# PARTITION PINS
# Lane ports leave the south edge in lane order (lane 0 at west), each lane's
# bits within its quarter of the edge, beside the pattern and output stages of
# the top. The tap port, history and enables face the top's north band. Reset
# and test ports sit on the west edge, scan outputs on the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_width  [expr {$die_right - $die_left}]

source [file join $::env(FLOW_DIR) pin_rows.tcl]

# SOUTH: lanes, and the clock between lanes 1 and 2
set lane_width [expr {$die_width / 4.0}]
set clock_gap 4.0
for {set lane 0} {$lane < 4} {incr lane} {
  set ports [list "in_valid\[$lane\]" "in_level\[$lane\]"]
  lappend ports {*}[bits in_tset [expr {7 * $lane}] [expr {7 * $lane + 6}]]
  lappend ports {*}[bits in_code [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  lappend ports "out_valid\[$lane\]" "out_level\[$lane\]"
  lappend ports {*}[bits out_code [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  set from [expr {$die_left + $lane * $lane_width + 2.0}]
  set to [expr {$die_left + ($lane + 1) * $lane_width - 2.0}]
  if { $lane == 1 } { set to [expr {$to - $clock_gap}] }
  if { $lane == 2 } { set from [expr {$from + $clock_gap}] }
  place_row $ports south $die_bottom $from $to
}
place_pin -pin_name vclk -layer Metal4 -location [list [expr {$die_left + 2 * $lane_width}] $die_bottom] \
  -force_to_die_boundary

# NORTH: tap port, measured-lane history, enables
set ports [list tap_req tap_we {*}[bits tap_lane 0 1] {*}[bits tap_addr 0 7] {*}[bits tap_wdata 0 31] \
  {*}[bits tap_rdata 0 31] tap_ack meas_en {*}[bits meas_lane 0 1] hist_valid {*}[bits hist_data 0 50] \
  {*}[bits lane_en 0 3]]
place_row $ports north $die_top [expr {$die_left + 10.0}] [expr {$die_right - 10.0}]

# WEST AND EAST: reset and test in the lanes' part of the edge
set ports [list rst_n srst_n test_mode scan_en {*}[bits scan_in 0 1]]
place_row $ports west $die_left [expr {$die_bottom + 100.0}] [expr {$die_bottom + 160.0}]
place_row [bits scan_out 0 1] east $die_right [expr {$die_bottom + 100.0}] [expr {$die_bottom + 120.0}]

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 921 "Port [$bterm getName] has no pin place"
  }
}
