# LANE PORT REGISTERS
# Each lane port's register is fixed in the south rows right above its pin
# before global placement. The two lanes of a pair read memories whose pins
# share one channel, and placed freely one of them sat up to 450 um from its
# pins, with the port wire driven by the register's weakest size.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_rows 8
set search_sites 400

# Rows of the band, lowest first, with the fixed cells (taps) already in them
set core_bottom [[$block getCoreArea] yMin]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $core_bottom + $band_rows * ([$box yMax] - [$box yMin]) } {
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
}
set rows [lsort -integer -index 0 $rows]
if { [llength $rows] == 0 } {
  utl::error FLW 915 "No rows at the south edge of the core"
}
array unset ::lane_port_taken
array set ::lane_port_taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row y
    if { [$box yMin] <= $y && [$box yMax] > $y } {
      lappend ::lane_port_taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc lane_port_free { y x1 x2 } {
  if { ![info exists ::lane_port_taken($y)] } {
    return 1
  }
  foreach span $::lane_port_taken($y) {
    if { $x1 < [lindex $span 1] && $x2 > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# Registers in the order of their pins, west to east
set anchors {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^(in_valid|in_level|in_tset|in_code|out_valid|out_level|out_code)\[} [$bterm getName]] } {
    continue
  }
  set pin_x [[$bterm getBBox] xCenter]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] && ![info exists anchored([$inst getName])] } {
      set anchored([$inst getName]) 1
      lappend anchors [list $pin_x $inst]
    }
  }
}
if { [llength $anchors] == 0 } {
  utl::error FLW 916 "No lane port registers found"
}

# Nearest free sites to each pin, the lowest row first at equal distance
set placed 0
foreach anchor [lsort -integer -index 0 $anchors] {
  lassign $anchor pin_x inst
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row y row_left row_right site orient
    set start [expr {$row_left + (($pin_x - $width / 2 - $row_left) / $site) * $site}]
    for {set step 0} {$step < $search_sites} {incr step} {
      set found {}
      foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if { $x >= $row_left && $x + $width <= $row_right && [lane_port_free $y $x [expr {$x + $width}]] } {
          set found $x
          break
        }
      }
      if { $found ne "" } {
        set cost [expr {abs($found + $width / 2 - $pin_x) + ($y - $core_bottom)}]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $found $y $orient]
        }
        break
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 917 "No free site for [$inst getName] near its pin"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::lane_port_taken($y) [list $x [expr {$x + $width}]]
  incr placed
}
utl::info FLW 918 "$placed lane port registers fixed above their pins"
