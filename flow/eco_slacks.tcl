# SLACK OF THE NETS IN A CHANGE'S WINDOWS
# One corner and one mode a session. For every signal net with wire in a
# window, its worst setup and hold slack as extracted, and what a detour of
# the ways file's length costs it: the wire capacitance of the detour, scaled
# by the ways file's wire factor, is added to the net as a lumped load, and
# the change in slack at its driver is the cost.
foreach lib $::env(ECO_SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_SLACK_ODB)
read_sdc $::env(ECO_SLACK_SDC)
set_propagated_clock [all_clocks]
set ::env(LAYER_RC_CORNER) $::env(ECO_SLACK_CORNER)
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] eco_ways.tcl]
read_spef $::env(ECO_SLACK_SPEF)

set ways [read_ways $::env(ECO_SLACK_WAYS)]
set boxes [way_boxes $ways]
set block [ord::get_db_block]
set per_um [lindex [dict get $layer_rc_values $::env(ECO_SLACK_CORNER) signal] 1]
set detour_cap [expr { [dict get $ways detour] * $per_um * [dict get $ways wire_factor] }]
set corner [sta::cmd_corner]

# An unconstrained side reads "none"
proc finite {value} {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}
proc difference {first second} {
  return [expr { [finite $first] && [finite $second] ? $first - $second : "none" }]
}
proc slack_text {value} {
  return [expr { [finite $value] ? [format %.4f $value] : "none" }]
}

# NETS MOVED ASIDE
# With ECO_SLACK_MOVES (lines NET UM, the change of each moved net's drawn
# length), every moved net gets its wire as a lumped load, then all at once
# that load plus the change's capacitance, scaled by the wire factor, so that
# the costs of several moved nets on one path add up. For each moved net the
# worst setup and hold slack through it is written as extracted and after.
if { [info exists ::env(ECO_SLACK_MOVES)] } {
  set moves {}
  set file [open $::env(ECO_SLACK_MOVES)]
  foreach line [split [read $file] \n] {
    if { [string trim $line] == "" } {
      continue
    }
    if { ![regexp {^(\S+) (\S+)$} [string trim $line] -> name change] || ![string is double -strict $change] } {
      error "eco_slacks: $::env(ECO_SLACK_MOVES): not understood: $line"
    }
    lappend moves $name $change
  }
  close $file
  set rows {}
  foreach {name change} $moves {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "eco_slacks: no net $name"
    }
    set sta_net [get_nets -quiet [$net getName]]
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
    if { [llength $drivers] != 1 } {
      error "eco_slacks: net $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set wire [sta::Net_wire_capacitance $sta_net $corner max]
    lappend rows [list $name $sta_net $driver $wire $change [get_property $driver slack_max] [get_property $driver slack_min]]
  }
  foreach row $rows {
    lassign $row name sta_net driver wire
    set_load $wire $sta_net
  }
  set lumped {}
  foreach row $rows {
    lassign $row name sta_net driver
    dict set lumped $name [list [get_property $driver slack_max] [get_property $driver slack_min]]
  }
  foreach row $rows {
    lassign $row name sta_net driver wire change
    set_load [expr { max(0.0, $wire + $change * $per_um * [dict get $ways wire_factor]) }] $sta_net
  }
  set out [open $::env(ECO_SLACK_OUT) w]
  puts $out "# corner $::env(ECO_SLACK_CORNER) sdc [file tail $::env(ECO_SLACK_SDC)] moved [llength $rows]"
  foreach row $rows {
    lassign $row name sta_net driver wire change setup hold
    lassign [dict get $lumped $name] setup_lumped hold_lumped
    set setup_after [expr { [finite $setup] ? $setup + [difference [get_property $driver slack_max] $setup_lumped] : "none" }]
    set hold_after [expr { [finite $hold] ? $hold + [difference [get_property $driver slack_min] $hold_lumped] : "none" }]
    puts $out [format "%s %s %s %s %s %s" $name $change [slack_text $setup] [slack_text $setup_after] \
      [slack_text $hold] [slack_text $hold_after]]
  }
  close $out
  utl::info FLW 1458 "[llength $rows] moved nets timed at $::env(ECO_SLACK_CORNER), [file tail $::env(ECO_SLACK_SDC)]."
  exit
}

# SLACKS AS EXTRACTED
set rows {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [clock_net $net] || ![net_in_boxes $net $boxes] } {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  set drivers [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
  if { [llength $drivers] == 0 } {
    set drivers [get_ports -quiet -of_objects $sta_net -filter "direction==input"]
  }
  if { [llength $drivers] != 1 } {
    error "eco_slacks: net [$net getName] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  lappend rows [list [$net getName] $sta_net $driver [get_property $driver slack_max] [get_property $driver slack_min]]
}

# COST OF THE DETOUR
# Both loads are lumped, so that the difference holds the detour alone.
set out [open $::env(ECO_SLACK_OUT) w]
puts $out "# corner $::env(ECO_SLACK_CORNER) sdc [file tail $::env(ECO_SLACK_SDC)] detour_cap_pf [format %.5f $detour_cap]"
foreach row $rows {
  lassign $row name sta_net driver setup hold
  set wire [sta::Net_wire_capacitance $sta_net $corner max]
  set_load $wire $sta_net
  set setup_lumped [get_property $driver slack_max]
  set hold_lumped [get_property $driver slack_min]
  set_load [expr { $wire + $detour_cap }] $sta_net
  set setup_cost [difference $setup_lumped [get_property $driver slack_max]]
  set hold_gain [difference [get_property $driver slack_min] $hold_lumped]
  set_load $wire $sta_net
  puts $out [format "%s %s %s %s %s" $name [slack_text $setup] [slack_text $hold] [slack_text $setup_cost] \
    [slack_text $hold_gain]]
}
close $out
utl::info FLW 1440 "[llength $rows] nets in the windows at $::env(ECO_SLACK_CORNER), [file tail $::env(ECO_SLACK_SDC)]."
