# TOP PINS
# Pattern and edge ports leave the south edge in the vernier array's channel
# order (channel 0 at west), each channel under the lane of its partition. The
# capture ports and the vclk and mclk inputs sit between channels 7 and 8,
# below the channel between u_quad1 and u_quad2. AXI, resets and the forwarded
# clock face north; sclk and scan use the west and east edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

source [file join $::env(FLOW_DIR) pin_rows.tcl]

# The partitions' row, as the macro placement lays it out
set site_width 0.48
set channel $::env(PARTITION_CHANNEL)
set partition_width [expr {[[[ord::get_db] findMaster epd_quad] getWidth] / double($dbu)}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set row_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2.0 / $site_width) * $site_width}]
set lane_width [expr {$partition_width / 4.0}]

# SOUTH: channels
set inset 4.0
for {set c 0} {$c < 16} {incr c} {
  set quad [expr {$c / 4}]
  set lane [expr {$c % 4}]
  set from [expr {$row_left + $quad * ($partition_width + $channel) + $lane * $lane_width + $inset}]
  set to [expr {$from + $lane_width - 2 * $inset}]
  set ports [list "pat_valid\[$c\]" "pat_level\[$c\]"]
  lappend ports {*}[bits pat_tset [expr {7 * $c}] [expr {7 * $c + 6}]]
  lappend ports {*}[bits pat_code [expr {10 * $c}] [expr {10 * $c + 9}]]
  lappend ports "edge_valid\[$c\]" "edge_level\[$c\]"
  lappend ports {*}[bits edge_code [expr {10 * $c}] [expr {10 * $c + 9}]]
  place_row $ports south $die_bottom $from $to
}

# SOUTH: capture and clocks, in the middle
set middle_from [expr {$row_left + 2 * $partition_width + $channel - $inset}]
set middle_to [expr {$middle_from + $channel + 2 * $inset}]
set ports [list cap_valid {*}[bits cap_tag 0 7] vclk mclk {*}[bits cap_error 0 7]]
place_row $ports south $die_bottom $middle_from $middle_to

# NORTH: AXI, resets and forwarded clock, west of the record memory, which the
# macro placement centres in the north band
set ports [list rst_vclk_n rst_aclk_n rst_mclk_n aclk_out \
  s_axi_awvalid s_axi_awready {*}[bits s_axi_awaddr 0 15] \
  s_axi_wvalid s_axi_wready {*}[bits s_axi_wdata 0 31] {*}[bits s_axi_wstrb 0 3] \
  s_axi_bvalid s_axi_bready {*}[bits s_axi_bresp 0 1] \
  s_axi_arvalid s_axi_arready {*}[bits s_axi_araddr 0 15] \
  s_axi_rvalid s_axi_rready {*}[bits s_axi_rdata 0 31] {*}[bits s_axi_rresp 0 1]]
set memory_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getWidth] / double($dbu)}]
set axi_to [expr {($core_left + $core_right - $memory_width) / 2.0 - 20.0}]
place_row $ports north $die_top [expr {$axi_to - 700.0}] $axi_to

# WEST AND EAST: scan clock and test, level with the south band
set ports [list sclk test_mode scan_en {*}[bits scan_in 0 7]]
place_row $ports west $die_left [expr {$die_bottom + 40.0}] [expr {$die_bottom + 100.0}]
place_row [bits scan_out 0 7] east $die_right [expr {$die_bottom + 40.0}] [expr {$die_bottom + 100.0}]

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 941 "Port [$bterm getName] has no pin place"
  }
}
