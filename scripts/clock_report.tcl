source [file join [file dirname [info script]] flat_design.tcl]
set mode [flat_setting FLAT_MODE]
set corner [flat_setting FLAT_CORNER]
set output [open [flat_setting CLOCK_ARRIVALS] w]
puts $output "mode $mode corner $corner parasitics $flat_parasitics"

# Rising-edge arrivals, early and late, of every clock that reaches a pin
proc rise_arrivals {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      lappend found $clock $early $late
    } elseif {[regexp {^\((\S+) [\^v]\) r } $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      flat_fail "unparsed arrival at [get_full_name $pin]: $line"
    }
  }
  return $found
}

# SINKS
# Every clock pin of a register or a memory is a sink. Clock gates are part
# of the tree, and a clock pin that a tie cell drives (memory BIST clocks)
# carries no clock; both are listed by kind so that every clock pin of the
# netlist appears in the file.
proc tied {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
      return 1
    }
  }
  return 0
}

set sinks 0
foreach lib_cell [get_lib_cells */*] {
  set clock_ports [lmap port [get_lib_pins -of_objects $lib_cell] {
    expr {[get_property $port is_clock] ? [get_property $port name] : [continue]}
  }]
  if {![llength $clock_ports]} continue
  set master [get_property $lib_cell name]
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach port $clock_ports {
      set pin [get_pins -of_objects $instance -filter "lib_pin_name == $port"]
      set name [get_full_name $pin]
      if {[get_property $lib_cell is_clock_gate]} {
        puts $output "gate $name $master"
        continue
      }
      set arrivals [rise_arrivals $pin]
      if {![llength $arrivals]} {
        puts $output "[expr {[tied $pin] ? "tied" : "unclocked"}] $name $master"
        continue
      }
      foreach {clock early late} $arrivals {
        puts $output "sink $name $master $clock $early $late"
      }
      incr sinks
    }
  }
}

# FORWARDED CLOCK
foreach port [get_ports -quiet aclk_out] {
  foreach {clock early late} [rise_arrivals $port] {
    puts $output "port aclk_out - $clock $early $late"
  }
}

puts $output "end $sinks"
close $output
puts "FLAT: $sinks clock sinks written to [flat_setting CLOCK_ARRIVALS]"
