# ECO PLACEMENT AND ROUTE ON A ROUTED LEVEL
# Only the named cells move: every other placed cell is locked while the
# placer legalizes them, and unlocked after. Their nets, and any others given,
# then lose their wires and are routed again. The caller starts the
# incremental global route, ahead of the netlist edits that it must follow.
proc eco_legalize {block names {padding 0}} {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [$inst getName] ni $names } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { $padding } {
    set_placement_padding -instances $names -left $padding -right $padding
  }
  detailed_placement
  if { $padding } {
    set_placement_padding -instances $names -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_reroute {block names {nets {}}} {
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets } {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1
}
