# PARTITION AND RECORD MEMORY PLACEMENT
# The four partitions stand in one row, west to east in channel order, above
# the south band that holds the pattern and output stages. The record memory
# sits in the north band, centred over the partitions' tap ports, with its pin
# edge facing south towards the LMS and record logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set channel      $::env(PARTITION_CHANNEL)
set south_band   $::env(SOUTH_BAND)
set north_strip  20.0   ;# room above the record memory for the AXI pins
set pin_keepout  5.0
set edge_keepout 2.0
set site_width   0.48
set row_height   3.78

proc to_um { value dbu } {
  return [expr {$value / double($dbu)}]
}

proc block_area { block dbu x1 y1 x2 y2 } {
  return [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

# PARTITIONS
set partitions {}
foreach index {0 1 2 3} {
  set inst [$block findInst "u_quad$index"]
  if { $inst == "NULL" } {
    utl::error FLW 931 "Partition u_quad$index not found"
  }
  lappend partitions $inst
}
set partition_width [to_um [[[lindex $partitions 0] getMaster] getWidth] $dbu]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set row_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2.0 / $site_width) * $site_width}]
set row_bottom [expr {$core_bottom + $south_band}]

set x $row_left
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  block_area $block $dbu [expr {[to_um [$box xMin] $dbu] - $edge_keepout}] \
    [expr {[to_um [$box yMin] $dbu] - $edge_keepout}] \
    [expr {[to_um [$box xMax] $dbu] + $edge_keepout}] [expr {[to_um [$box yMax] $dbu] + $edge_keepout}]
  set x [expr {$x + $partition_width + $channel}]
}

# The channels between the partitions carry all north-south wires of the top,
# so logic is kept out of them; soft blockages still let repair put repeaters there.
for {set index 0} {$index < 3} {incr index} {
  set west [[lindex $partitions $index] getBBox]
  set east [[lindex $partitions [expr {$index + 1}]] getBBox]
  set channel_blockage [block_area $block $dbu [to_um [$west xMax] $dbu] [to_um [$west yMin] $dbu] \
    [to_um [$east xMin] $dbu] [to_um [$west yMax] $dbu]]
  $channel_blockage setSoft
}

# RECORD MEMORY
set record {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [string map {\\ ""} [$inst getName]] == "u_record/u_mem/u_macro" } {
    lappend record $inst
  }
}
if { [llength $record] != 1 } {
  utl::error FLW 932 "Expected one record memory, found [llength $record]"
}
set record [lindex $record 0]
set memory_width [to_um [[$record getMaster] getWidth] $dbu]
set memory_height [to_um [[$record getMaster] getHeight] $dbu]
set memory_left [expr {$core_left + round((($core_left + $core_right - $memory_width) / 2.0 - $core_left) / $site_width) * $site_width}]
set rows_below [expr {floor(($core_top - $north_strip - $memory_height - $core_bottom) / $row_height)}]
set memory_bottom [expr {$core_bottom + $rows_below * $row_height}]
place_macro -macro_name [$record getName] -location [list $memory_left $memory_bottom] -orientation R0
$record setPlacementStatus FIRM
set box [$record getBBox]
block_area $block $dbu [expr {[to_um [$box xMin] $dbu] - $edge_keepout}] \
  [expr {[to_um [$box yMin] $dbu] - $pin_keepout}] \
  [expr {[to_um [$box xMax] $dbu] + $edge_keepout}] [expr {[to_um [$box yMax] $dbu] + $edge_keepout}]

# A grade may keep the rows between the memory and the north core edge empty,
# so that no clock net crosses the memory and the rail there carries no current.
if { $::env(RECORD_NORTH_BLOCKAGE) } {
  block_area $block $dbu [expr {[to_um [$box xMin] $dbu] - $edge_keepout}] [to_um [$box yMax] $dbu] \
    [expr {[to_um [$box xMax] $dbu] + $edge_keepout}] $core_top
}

foreach inst [concat $partitions [list $record]] {
  set box [$inst getBBox]
  utl::info FLW 933 [format "%s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [to_um [$box xMin] $dbu] [to_um [$box yMin] $dbu] [to_um [$box xMax] $dbu] [to_um [$box yMax] $dbu]]
}
