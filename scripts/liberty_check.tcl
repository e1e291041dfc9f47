proc check_fail {message} {
  puts "LIBERTY-ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    check_fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    check_fail "cannot read $path"
  }
  return $path
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# DESIGN
# The routed netlist with its partitions by their timing views, as sign-off
# reads the level: one corner, its parasitics, propagated clocks and the
# mode's constraints with their drivers and loads.
foreach lib [setting CHECK_LIBS] {
  if {[catch {read_liberty [readable $lib]} message]} {
    check_fail "read_liberty $lib: $message"
  }
}
set top [setting CHECK_TOP]
if {[catch {read_verilog [readable [setting CHECK_NETLIST]]} message]} {
  check_fail "read_verilog: $message"
}
if {[catch {with_output_to_variable link_messages { link_design $top }} message]} {
  check_fail "link_design $top: $message"
}
if {[regexp {STA-0198|ERROR} $link_messages]} {
  puts $link_messages
  check_fail "the design did not link completely"
}
if {[catch {read_spef [readable [setting CHECK_SPEF]]} message]} {
  check_fail "read_spef: $message"
}
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_messages { read_sdc [readable [setting CHECK_SDC]] }} message]} {
  check_fail "read_sdc: $message"
}
# The port budgets time the design while the constraints are read, which
# brings the note on the partitions' tied inputs (STA-3793) along with them.
set sdc_problems [lsearch -all -inline -regexp [split $sdc_messages "\n"] {WARNING|ERROR}]
if {[llength [lsearch -all -inline -not -regexp $sdc_problems {STA-3793}]]} {
  puts $sdc_messages
  check_fail "the constraints did not apply cleanly"
}

# ANNOTATION
# A net without parasitics would be timed as an ideal wire. Tie cells and
# drivers without loads are left out, as the extraction skips them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  check_fail "no annotation summary:\n$annotation"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      check_fail "unannotated driver $name is neither a port nor a pin"
    }
    if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]} continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  check_fail "[llength $missing] switching drivers have no parasitics, such as [lrange $missing 0 4]"
}

set report [open [setting CHECK_REPORT] w]
puts $report "corner [setting CHECK_CORNER]"

# CLOCK PORTS
# Each generated clock is counted from the port of the clock it comes from,
# which is the one clock port in its source's fan-in.
set clock_ports {}
foreach clock [all_clocks] {
  if {![$clock is_generated] && ![$clock is_virtual]} {
    lappend clock_ports [get_full_name [$clock sources]]
  }
}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set roots {}
  foreach source [$clock sources] {
    if {[get_full_name $source] in $clock_ports} {
      lappend roots [get_full_name $source]
      continue
    }
    foreach start [get_fanin -to $source -startpoints_only] {
      if {[get_full_name $start] in $clock_ports} {
        lappend roots [get_full_name $start]
      }
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    check_fail "clock [get_name $clock] comes from [llength $roots] clock ports: $roots"
  }
  puts $report "root [get_name $clock] $roots"
}
foreach port [lsort -unique [concat $clock_ports [lmap input [all_inputs] {get_full_name $input}]]] {
  foreach edge {rise fall} {
    puts $report "slew $port $edge [format %.6f [get_property [get_ports $port] slew_max_$edge]]"
  }
}

# PORT DRIVERS
# The model's arcs start at its own pins, and the session's at the clock edge
# ahead of each port's driving cell. A data port's arrival is read off its
# paths. A clock port's is read off the capture side of a path to its
# flops, rising edge, early and late. Only flops are read, because a scan
# lockup latch closes on the falling edge. No flop takes the falling edge,
# so that arrival is the one at the port's first load, less the wire delay of
# the rising edge.
proc clock_drives {timing} {
  global clock_ports report
  foreach port $clock_ports {
    set clock [lindex [all_clocks] [lsearch -exact [lmap clock [all_clocks] {get_full_name [$clock sources]}] $port]]
    set registers [all_registers -rise_clock [get_name $clock] -edge_triggered -data_pins]
    if {![llength $registers]} {
      check_fail "clock [get_name $clock] reaches no register"
    }
    foreach {delay side} {max early min late} {
      with_output_to_variable text {
        report_checks -to $registers -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 6 \
          -no_line_splits
      }
      set arrival ""
      set capture 0
      foreach line [split $text "\n"] {
        if {[string match "Startpoint:*" $line]} {
          set capture 0
        } elseif {[string match "*data arrival time*" $line]} {
          set capture 1
        } elseif {!$capture || $arrival ne ""} {
          continue
        } elseif {[regexp {^\s+\S+\s+(\S+)\s+clock \S+ \(rise edge\)} $line -> time]} {
          set edge $time
        } elseif {[regexp {^\s+\S+\s+(\S+) \^ (\S+) \(in\)} $line -> time name] && $name eq $port} {
          set arrival [expr {$time - $edge}]
        }
      }
      if {$arrival eq ""} {
        check_fail "no path to the registers of [get_name $clock] shows its port"
      }
      set rise($side) $arrival
      puts $report "drive $timing $port $side rise [format %.6f $arrival]"
    }

    set load [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] 0]
    set fall_edge [ns [lindex [$clock waveform] 1]]
    foreach {side property} {early min late max} {
      set wire [expr {[get_property $load arrival_${property}_rise] - $rise($side)}]
      set arrival [expr {[get_property $load arrival_${property}_fall] - $fall_edge - $wire}]
      puts $report "drive $timing $port $side fall [format %.6f $arrival]"
    }
  }
}
clock_drives derated

# INPUTS
# Each path end from the port, one per endpoint and group, with the times
# that make up its check: the data's arrival at the port and at the end, the
# capture edge, the clock's arrival at the register and the library's margin.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $report "input $name"
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000 \
                     -endpoint_path_count 1] {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        puts $report [list end $name $edge $delay [$end check_role] [$end is_path_delay] [clock_name [$end target_clk]] \
          [format %.6f $start] [ns [$end data_arrival_time]] [ns [$end margin]] [ns [$end target_clk_time]] \
          [ns [$end target_clk_arrival]] [ns [$end crpr]] [ns [$end slack]] [get_full_name [$end pin]]]
      }
    }
  }
}

# OUTPUTS
# Early and late arrivals at each port, by the clock edge that launched
# them, and the load on the port's net. They hold for paths that the
# constraints exclude too, because the model keeps their arcs. The model's
# delays are nominal, and the timer that reads it derates them as it does
# every cell, while its checks on inputs carry the block's derated paths.
# Outputs are therefore timed here without derates.
unset_timing_derate
clock_drives nominal
set clock_sources [lmap clock [all_clocks] {get_full_name [$clock sources]}]
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $report "output $name"
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] != 1} {
    check_fail "no net on $name"
  }
  with_output_to_variable text { report_net -digits 6 [get_full_name $net] }
  if {![regexp {Total capacitance: (\S+)} $text -> load]} {
    check_fail "no load on $name:\n$text"
  }
  puts $report "load $name $load"

  set kind [expr {$name in $clock_sources ? "clock_arrival" : "arrival"}]
  with_output_to_variable text { report_arrival -digits 6 $port }
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early \
            fall_late]} {
      check_fail "unparsed arrival at $name: $line"
    }
    set launch [ns [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]]
    set edge [expr {$edge eq "^" ? "rise" : "fall"}]
    puts $report [list $kind $name $clock $edge $launch $rise_early $rise_late $fall_early $fall_late]
  }
}
puts $report done
close $report
puts "LIBERTY: [setting CHECK_CORNER] corner, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
