# ROUTE CLEAN-UP
# The repair on extracted wires routes the nets that it changed again, and the
# router can leave a spacing fault behind where two short wires meet at
# neighbouring pins, such as tie cells at a memory's edge. A new route of the
# same nets met the same fault, so the standard cells on each faulty net are
# padded by two sites and legalized with every other cell locked, and their
# nets lose their wires and are routed again. Antennas left are repaired with
# diodes. Up to three rounds; what is left fails the DRC at sign-off.
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]

proc route_faults {block} {
  set nets {}
  set category [$block findMarkerCategory DRC]
  if { $category == "NULL" } {
    return $nets
  }
  foreach marker [$category getAllMarkers] {
    foreach source [$marker getSources] {
      if { [string match *dbNet $source] && $source ni $nets } {
        lappend nets $source
      }
    }
  }
  return $nets
}

for { set round 1 } { $round <= 3 } { incr round } {
  set faulty [route_faults $block]
  set antennas [check_antennas]
  if { $faulty == {} && $antennas == 0 } {
    break
  }
  utl::info FLW 990 "Route clean-up round $round: [llength $faulty] nets in spacing faults, $antennas antenna nets"

  # MOVE THE CELLS ON FAULTY NETS
  set movable {}
  foreach net $faulty {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] == "CORE" && [$inst getPlacementStatus] == "PLACED"
           && [$inst getName] ni $movable } {
        lappend movable [$inst getName]
      }
    }
  }
  if { $movable != {} } {
    eco_legalize $block $movable 2
  }

  # ROUTE AGAIN
  if { $antennas } {
    repair_antennas
  }
  global_route -start_incremental
  eco_reroute $block $movable $faulty
}

set faulty [route_faults $block]
if { $faulty != {} } {
  utl::warn FLW 991 "Route clean-up left spacing faults on [llength $faulty] nets: [lmap net $faulty { $net getName }]"
}
