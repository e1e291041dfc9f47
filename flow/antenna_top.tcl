# PARTITION PIN PROTECTION
# The partitions' abstracts carry no antenna values, so a wire that ends on a
# partition input, or starts from a partition output, is judged by the top
# alone. A diode stands beside each partition input pin and beside each gate
# that a partition drives, before the router lays the long wires.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]
set outside [expr {round(4.0 * $dbu)}]   ;# clear of the 2 um keep-out round each partition

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set diodes 0
proc add_diode { block master net name x y } {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "epd_quad" } {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [string map {[ _ ] _} "antenna_[$partition getName]_[[$iterm getMTerm] getName]"]
    if { [$iterm isInputSignal] } {
      # Just outside the partition edge nearest to the pin
      lassign [pin_center $iterm] x y
      set to_edge [dict create \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
      switch $edge {
        south { set y [expr {[$box yMin] - $outside}] }
        north { set y [expr {[$box yMax] + $outside}] }
        west  { set x [expr {[$box xMin] - $outside}] }
        east  { set x [expr {[$box xMax] + $outside}] }
      }
      add_diode $block $diode_master $net $name $x $y
      incr diodes
    } elseif { [$iterm isOutputSignal] } {
      set index 0
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] || [[[$load getInst] getMaster] getType] == "BLOCK" } {
          continue
        }
        set location [[$load getInst] getLocation]
        add_diode $block $diode_master $net "${name}_$index" [lindex $location 0] [lindex $location 1]
        incr index
        incr diodes
      }
    }
  }
}
utl::info FLW 961 "Partition pin protection: $diodes antenna diodes"

global_connect
detailed_placement
check_placement -verbose
