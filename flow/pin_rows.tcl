# PIN ROWS
# Bit names of a bus, low bit first
proc bits { name low high } {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spreads the ports evenly from one point of an edge to another, in the order
# given. Pins on the south and north edges run along x at height edge_at, those
# on the west and east edges along y at x = edge_at.
proc place_row { ports edge edge_at from to } {
  set along_x [expr {$edge in {south north}}]
  set layer [expr {$along_x ? "Metal4" : "Metal3"}]
  set step [expr {($to - $from) / double([llength $ports])}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    if { $along_x } {
      set location [list $position $edge_at]
    } else {
      set location [list $edge_at $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
