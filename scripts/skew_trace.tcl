source [file join [file dirname [info script]] flat_design.tcl]
set mode [flat_setting FLAT_MODE]
set corner [flat_setting FLAT_CORNER]
set clock [flat_setting SKEW_CLOCK vclk]
if {![llength [get_clocks -quiet $clock]]} {
  flat_fail "no clock $clock"
}

# PLACES AND WIRES OF THE TOP
# The netlist carries no places, so they come from the top's DEF: each
# component's origin, and for each net its routed length and the
# half-perimeter of the places that it joins. Names lose DEF's escapes.
proc def_statements {path section} {
  set input [open [flat_file $path]]
  set found {}
  set inside 0
  set statement ""
  while {[gets $input line] >= 0} {
    if {!$inside} {
      if {[regexp "^$section \\d+" $line]} {
        set inside 1
      }
      continue
    }
    if {[string match "END $section*" $line]} {
      break
    }
    append statement " " [string trim $line]
    if {[string index $statement end] eq ";"} {
      lappend found [string map {\\ ""} $statement]
      set statement ""
    }
  }
  close $input
  return $found
}

set top_def [flat_setting SKEW_TOP_DEF]
set def_text [open [flat_file $top_def]]
while {[gets $def_text line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} break
}
close $def_text
if {![info exists def_units]} {
  flat_fail "no distance unit in $top_def"
}
set places [dict create]
foreach statement [def_statements $top_def COMPONENTS] {
  if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> name master x y]} {
    dict set places $name [list [expr {$x / double($def_units)}] [expr {$y / double($def_units)}] $master]
  }
}
foreach statement [def_statements $top_def PINS] {
  if {[regexp {^\s*- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> name x y]} {
    dict set places "PIN $name" [list [expr {$x / double($def_units)}] [expr {$y / double($def_units)}] port]
  }
}
set routes [dict create]
foreach statement [def_statements $top_def NETS] {
  if {[regexp {^\s*- (\S+)} $statement -> name]} {
    dict set routes $name $statement
  }
}
puts "SKEW: [dict size $places] places and [dict size $routes] nets from $top_def"

proc place_of {name} {
  global places
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] x y
    return [format "(%.0f, %.0f)" $x $y]
  }
  return "-"
}

# Routed length and half-perimeter of a net, in um
proc net_lengths {name} {
  global routes places def_units
  if {![dict exists $routes $name]} {
    return {- -}
  }
  set statement [dict get $routes $name]
  set xs {}
  set ys {}
  foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} [lindex [split $statement "+"] 0]] {
    set key [expr {$instance eq "PIN" ? "PIN $pin" : $instance}]
    if {[dict exists $places $key]} {
      lassign [dict get $places $key] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set half_perimeter -
  if {[llength $xs]} {
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set length 0
  set wiring [string range $statement [string first "+ ROUTED" $statement] end]
  foreach path [split [string map {" NEW " "\n"} $wiring] "\n"] {
    set last {}
    foreach {- x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $path] {
      if {[regexp {RECT} $path]} break
      if {$x eq "*"} { set x [lindex $last 0] }
      if {$y eq "*"} { set y [lindex $last 1] }
      if {[llength $last]} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return [list [expr {$length / double($def_units)}] $half_perimeter]
}

# ARRIVALS
# Early and late arrival at a pin from the clock's rising edge, of the
# transition that edge makes there (falling after an inverter), or nothing
proc arrival {pin} {
  global clock
  with_output_to_variable text { report_arrival -digits 4 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_early rise_late fall_early fall_late] \
        && $name eq $clock} {
      if {[string is double -strict $rise_early]} {
        return [list $rise_early $rise_late]
      }
      if {[string is double -strict $fall_early]} {
        return [list $fall_early $fall_late]
      }
    }
  }
  return {}
}

proc middle {arrivals} {
  return [expr {([lindex $arrivals 0] + [lindex $arrivals 1]) / 2.0}]
}

# SINKS
# Register and memory clock pins, as the clock report counts them, with the
# middle of the early and late arrival.
set sinks {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_clock_gate]} continue
  set clock_ports [lmap port [get_lib_pins -of_objects $lib_cell] {
    expr {[get_property $port is_clock] ? [get_property $port name] : [continue]}
  }]
  if {![llength $clock_ports]} continue
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [get_property $lib_cell name]"] {
    foreach port $clock_ports {
      set pin [get_pins -of_objects $instance -filter "lib_pin_name == $port"]
      set arrivals [arrival $pin]
      if {[llength $arrivals]} {
        lappend sinks [list [get_full_name $pin] [middle $arrivals] {*}$arrivals]
      }
    }
  }
}
if {![llength $sinks]} {
  flat_fail "no sink of $clock"
}
set sinks [lsort -real -index 1 $sinks]
proc in_partition {name} {
  foreach instance $::flat_partitions {
    if {[string match $instance/* $name]} {
      return 1
    }
  }
  return 0
}

proc sink_summary {label selected} {
  global corner
  if {![llength $selected]} {
    flat_fail "no sink for $label"
  }
  set middles [lmap sink $selected { lindex $sink 1 }]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  puts [format "SKEW %-14s %s %5d sinks  first %.3f  mean %.3f  last %.3f  spread %.3f" $label $corner \
    [llength $selected] [lindex $middles 0] $mean [lindex $middles end] [expr {[lindex $middles end] - [lindex $middles 0]}]]
}

puts "\nSKEW: $clock at the $corner corner, $mode mode, middle of early and late arrival (ns)"
sink_summary all $sinks
sink_summary top [lmap sink $sinks { expr {[in_partition [lindex $sink 0]] ? [continue] : $sink} }]
sink_summary partitions [lmap sink $sinks { expr {[in_partition [lindex $sink 0]] ? $sink : [continue]} }]
puts [format "SKEW insertion %s %.3f (latest late arrival)" $corner [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 3 }]]]

# END GROUPS
# SKEW_ENDS lists pairs of an end (early or late) and a pattern of sink
# pins. Each group is summed up, and its earliest or latest sink traced.
set traced [list [lindex $sinks 0 0] [lindex $sinks end 0]]
foreach {end pattern} [flat_setting SKEW_ENDS {late u_record/rec_rdata_q* early u_output/*}] {
  set selected [lmap sink $sinks { expr {[string match $pattern [lindex $sink 0]] ? $sink : [continue]} }]
  sink_summary $pattern $selected
  lappend traced [lindex $selected [expr {$end eq "late" ? "end" : 0}] 0]
}
foreach sink [lrange $sinks 0 4] {
  puts [format "SKEW early-sink %s %-50s %.3f %s" $corner [lindex $sink 0] [lindex $sink 1] \
    [place_of [get_full_name [get_cells -of_objects [get_pins [lindex $sink 0]]]]]]
}
foreach sink [lrange $sinks end-4 end] {
  puts [format "SKEW late-sink  %s %-50s %.3f %s" $corner [lindex $sink 0] [lindex $sink 1] \
    [place_of [get_full_name [get_cells -of_objects [get_pins [lindex $sink 0]]]]]]
}

# BRANCHES
# From a sink back to the clock port: each driver on the way, its place,
# the arrival at its output, the cell and wire delay of its stage, and the
# fanout, routed length and half-perimeter of the net that it drives.
proc branch {sink_name} {
  set stages {}
  set pin [get_pins $sink_name]
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_ports -quiet -of_objects $net]
      lappend stages [list port [get_full_name $port] [get_full_name $net] [arrival $port] {} [arrival $pin]]
      break
    }
    set cell [get_cells -of_objects $driver]
    set input {}
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      set candidate_arrivals [arrival $candidate]
      if {[llength $candidate_arrivals] && ($input eq "" || [middle $candidate_arrivals] > [middle $input_arrivals])} {
        set input $candidate
        set input_arrivals $candidate_arrivals
      }
    }
    lappend stages [list cell [get_full_name $cell] [get_full_name $net] [arrival $driver] \
                      [expr {$input eq "" ? {} : $input_arrivals}] [arrival $pin]]
    if {$input eq ""} break
    set pin $input
  }
  return [lreverse $stages]
}

proc print_branch {sink_name stages} {
  global corner
  puts "\nSKEW branch to $sink_name ([llength $stages] stages), $corner corner"
  puts [format "  %-4s %-34s %-16s %-14s %7s %7s %7s %4s %7s %7s %s" level driver cell place out cell wire fan \
    routed hpwl net]
  set level 0
  foreach stage $stages {
    lassign $stage kind name net out input load
    set cell_delay [expr {[llength $input] && [llength $out] ? [format %.3f [expr {[middle $out] - [middle $input]}]] : "-"}]
    set wire_delay [expr {[llength $load] && [llength $out] ? [format %.3f [expr {[middle $load] - [middle $out]}]] : "-"}]
    set master [expr {$kind eq "port" ? "port" : [get_property [get_cells $name] ref_name]}]
    set place [place_of [expr {$kind eq "port" ? "PIN $name" : $name}]]
    set fanout [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
    lassign [net_lengths $net] routed half_perimeter
    puts [format "  %-4d %-34s %-16s %-14s %7.3f %7s %7s %4d %7s %7s %s" $level $name $master $place [middle $out] \
      $cell_delay $wire_delay $fanout [expr {$routed eq "-" ? "-" : [format %.0f $routed]}] \
      [expr {$half_perimeter eq "-" ? "-" : [format %.0f $half_perimeter]}] $net]
    incr level
  }
  puts [format "  sink %s at %.3f" $sink_name [middle [lindex $stages end 5]]]
}

set branches [dict create]
foreach sink_name [lsort -unique $traced] {
  dict set branches $sink_name [branch $sink_name]
  print_branch $sink_name [dict get $branches $sink_name]
}

# Where the earliest and latest sinks part, and what each side adds after it
set early_stages [dict get $branches [lindex $sinks 0 0]]
set late_stages [dict get $branches [lindex $sinks end 0]]
set shared 0
while {$shared < [llength $early_stages] && $shared < [llength $late_stages] && \
       [lindex $early_stages $shared 1] eq [lindex $late_stages $shared 1]} {
  incr shared
}
if {$shared} {
  set fork [lindex $late_stages [expr {$shared - 1}]]
  set fork_out [middle [lindex $fork 3]]
  foreach {label stages} [list early $early_stages late $late_stages] {
    set cells 0.0
    set wires 0.0
    foreach stage [lrange $stages [expr {$shared - 1}] end] {
      lassign $stage kind name net out input load
      if {[llength $input] && [llength $out] && $name ne [lindex $fork 1]} {
        set cells [expr {$cells + [middle $out] - [middle $input]}]
      }
      set wires [expr {$wires + [middle $load] - [middle $out]}]
    }
    puts [format "SKEW after-fork %s %-5s %2d levels  cells %.3f  wires %.3f  sink %.3f" $corner $label \
      [expr {[llength $stages] - $shared}] $cells $wires [middle [lindex $stages end 5]]]
  }
  puts [format "SKEW fork %s %s at %.3f" $corner [lindex $fork 1] $fork_out]
}

# PATH
# SKEW_PATH_THROUGH and SKEW_PATH_TO name a data path to follow point by
# point, with the clock arrivals at its launch and capture.
set path_to [flat_setting SKEW_PATH_TO none]
if {$path_to ne "none"} {
  set through [flat_setting SKEW_PATH_THROUGH none]
  set options [list -path_delay max -from [get_clocks $clock] -to [get_pins $path_to]]
  if {$through ne "none"} {
    lappend options -through [get_pins $through]
  }
  set ends [find_timing_paths {*}$options]
  if {![llength $ends]} {
    flat_fail "no path to $path_to"
  }
  set end [lindex $ends 0]
  set points [$end points]
  set start_pin [[lindex $points 0] pin]
  set clock_pins {}
  foreach pin [list $start_pin [$end pin]] {
    set found {}
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $candidate is_register_clock]} {
        set found $candidate
      }
    }
    if {$found eq ""} {
      flat_fail "no clock pin at [get_full_name $pin]"
    }
    lappend clock_pins $found
  }
  lassign $clock_pins launch_pin capture_pin
  puts [format "\nSKEW path %s %s -> %s slack %.3f" $corner [get_full_name $start_pin] [get_full_name [$end pin]] \
    [expr {[$end slack] * 1e9}]]
  puts [format "SKEW path %s launch clock %.3f at %s (late), capture clock %.3f at %s (early)" $corner \
    [lindex [arrival $launch_pin] 1] [place_of [get_full_name [get_cells -of_objects $launch_pin]]] \
    [lindex [arrival $capture_pin] 0] [place_of [get_full_name [get_cells -of_objects $capture_pin]]]]
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set at [expr {[$point arrival] * 1e9}]
    set step [expr {$previous eq "" ? 0.0 : $at - $previous}]
    set previous $at
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set extra ""
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        lassign [net_lengths [get_full_name $net]] routed half_perimeter
        set extra [format "fan %d routed %s hpwl %s" $fanout \
          [expr {$routed eq "-" ? "-" : [format %.0f $routed]}] \
          [expr {$half_perimeter eq "-" ? "-" : [format %.0f $half_perimeter]}]]
      }
    }
    puts [format "  %-52s %-18s %-14s %7.3f %7.3f %s" [get_full_name $pin] $master \
      [place_of [get_full_name $cell]] $at $step $extra]
  }
  puts [format "SKEW path %s required %.3f arrival %.3f" $corner [expr {[$end data_required_time] * 1e9}] \
    [expr {[$end data_arrival_time] * 1e9}]]
}
exit 0
