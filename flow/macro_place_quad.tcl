# TAP MEMORY PLACEMENT
# The four tap memories stand on end in the north part of the core as two pairs.
# In each pair the pin edges face each other across a channel that holds the
# read registers and port logic, and the backs of the pairs meet in the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set channel      80.0
set north_strip  20.0   ;# room above the memories for the north pins
set pin_keepout  5.0
set edge_keepout 2.0
set site_width   0.48
set row_height   3.78

set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [regexp {^u_mem[0-3]/u_macro$} [string map {\\ ""} [$inst getName]]] } {
    lappend memories $inst
  }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
if { [llength $memories] != 4 } {
  utl::error FLW 911 "Expected 4 tap memories, found [llength $memories]"
}

# Standing on end, a memory is as wide as its master is high
set master [[lindex $memories 0] getMaster]
set memory_width  [expr {[$master getHeight] / double($dbu)}]
set memory_height [expr {[$master getWidth] / double($dbu)}]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set rows_below [expr {floor(($core_top - $north_strip - $memory_height - $core_bottom) / $row_height)}]
set memory_bottom [expr {$core_bottom + $rows_below * $row_height}]
set memory_top [expr {$memory_bottom + $memory_height}]

proc snap_to_site { x left site } {
  return [expr {$left + floor(($x - $left) / $site) * $site}]
}

# Orientation R90 turns the pin edge east, R270 west
set places [list \
  [list $core_left R90] \
  [list [snap_to_site [expr {$core_left + $memory_width + $channel}] $core_left $site_width] R270] \
  [list [snap_to_site [expr {$core_right - 2 * $memory_width - $channel}] $core_left $site_width] R90] \
  [list [snap_to_site [expr {$core_right - $memory_width}] $core_left $site_width] R270]]

foreach inst $memories place $places {
  lassign $place x orient
  place_macro -macro_name [$inst getName] -location [list $x $memory_bottom] -orientation $orient
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Cells stay clear of the pin edges so that every pin keeps its access, and the
# strip between the backs of the pairs holds no cells at all.
proc block_area { block dbu x1 y1 x2 y2 } {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  return $blockage
}

foreach inst $memories {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu) - $edge_keepout}]
  set y2 [expr {[$box yMax] / double($dbu) + $edge_keepout}]
  if { [$inst getOrient] == "R90" } {
    block_area $block $dbu [expr {$x1 - $edge_keepout}] $y1 [expr {$x2 + $pin_keepout}] $y2
  } else {
    block_area $block $dbu [expr {$x1 - $pin_keepout}] $y1 [expr {$x2 + $edge_keepout}] $y2
  }
}

set west_backs [expr {[[[lindex $memories 1] getBBox] xMax] / double($dbu)}]
set east_backs [expr {[[[lindex $memories 2] getBBox] xMin] / double($dbu)}]
block_area $block $dbu $west_backs [expr {$memory_bottom - $edge_keepout}] \
  $east_backs [expr {$memory_top + $edge_keepout}]

foreach inst $memories {
  set box [$inst getBBox]
  utl::info FLW 912 [format "%s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
