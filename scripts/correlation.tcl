proc fail {message} {
  puts stderr "correlation: ERROR: $message"
  exit 1
}

proc need {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc optional {name {default ""}} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
  return $path
}

proc emit {args} {
  puts $::out [join $args \t]
}

# SESSION
set side [need CORR_SIDE]
set level [need CORR_LEVEL]
set corners [need CORR_CORNERS]
set count [optional CORR_COUNT 20]
set out [open [need CORR_OUT] w]

emit session $side all level $level

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib [need CORR_LIBS_$corner] {
    read_liberty -corner $corner [need_file $lib]
    emit session $side $corner library [file tail $lib]
  }
}

# LAYOUT
# OpenSTA cannot read the router's databases, so the flow's layout comes to it as DEF.
if { [optional CORR_ODB] ne "" } {
  read_db [need_file $env(CORR_ODB)]
  emit session $side all layout [file tail $env(CORR_ODB)]
} else {
  foreach lef [need CORR_LEFS] {
    read_lef [need_file $lef]
  }
  read_def [need_file [need CORR_DEF]]
  emit session $side all layout [file tail $env(CORR_DEF)]
}

# CONSTRAINTS
# Sign-off writes its effective SDC with capacitance in fF.
set cap_unit [optional CORR_SDC_CAP_UNIT pF]
set_cmd_units -capacitance $cap_unit
read_sdc [need_file [need CORR_SDC]]
set_cmd_units -capacitance pF
emit session $side all sdc [file tail $env(CORR_SDC)] $cap_unit

if { [optional CORR_PROPAGATE all] eq "all" } {
  set_propagated_clock [all_clocks]
} else {
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
}
if { [optional CORR_SIGNOFF_CHECKS 0] } {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
# Some timers hold these settings without a command to read them.
set settings {}
foreach {name command} {analysis operating_condition_analysis_type recovery_removal recovery_removal_checks_enabled
                        gated_clock gated_clk_checks_enabled} {
  lappend settings $name [expr {[info commands sta::$command] ne "" ? [sta::$command] : "unread"}]
}
emit session $side all checks {*}$settings

if { [optional CORR_RC] ne "" } {
  source [need_file $env(CORR_RC)]
  emit session $side all layer_rc [file tail $env(CORR_RC)]
}

# PARASITICS
# The flow reads one SPEF for every corner, sign-off one SPEF for its corner.
proc capacitance_unit {spef} {
  set header [open $spef]
  set scale ""
  set lines 0
  while { [gets $header line] >= 0 && [incr lines] < 40 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit] } {
      set scale "$number $unit"
    }
  }
  close $header
  if { $scale eq "" } {
    fail "no *C_UNIT line in $spef"
  }
  return $scale
}

if { [optional CORR_SPEF] ne "" } {
  set spef [need_file $env(CORR_SPEF)]
  read_spef $spef
  emit session $side all spef [file tail $spef] [capacitance_unit $spef]
} else {
  foreach corner $corners {
    set spef [need_file [need CORR_SPEF_$corner]]
    read_spef -corner $corner $spef
    emit session $side $corner spef [file tail $spef] [capacitance_unit $spef]
  }
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "cannot read report_parasitic_annotation"
}
emit session $side all unannotated_drivers $unannotated

# Derates and uncertainties as the timer holds them
set held [file rootname $env(CORR_OUT)].held.sdc
write_sdc -no_timestamp $held
set file [open $held]
foreach line [split [read $file] \n] {
  if { [regexp {^set_timing_derate} $line] } {
    emit session $side all derate [string range $line 18 end]
  }
  if { [regexp {^set_clock_uncertainty} $line] } {
    emit session $side all uncertainty [string range $line 22 end]
  }
}
close $file

# PATH REPORT
# A path in the full format is split into its parts. Each part takes the step
# of the Time column at its line, because the timers differ in which line
# carries a port's drive. Every line must be one of the forms below.
proc find_endpoint {name} {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" && [string first / $name] >= 0 } {
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set port [string range $name [expr {[string last / $name] + 1}] end]
    set pin [sta::find_pin "[string map {/ \\/} $instance]/$port"]
  }
  if { $pin eq "NULL" || $pin eq "" } {
    fail "no pin or port named $name"
  }
  return $pin
}

proc add {key time} {
  upvar path path running running
  dict set path $key [expr {[dict get $path $key] + $time - $running}]
  set step [expr {$time - $running}]
  set running $time
  return $step
}

proc parse_path {text check} {
  set path [dict create launch_edge 0 launch_source 0 launch_network 0 io 0 drive 0 cell 0 wire 0 \
    capture_edge 0 capture_source 0 capture_network 0 uncertainty 0 crpr 0 margin 0 \
    max_slew 0 stages 0 wires {} role "" launch_clock - capture_clock -]
  set phase header
  set net ""
  set running 0.0
  set lineno 0
  set number {-?[0-9]+\.[0-9]+}
  set edge {[\^v]}
  foreach line [split $text \n] {
    incr lineno
    set trimmed [string trim $line]
    if { $trimmed eq "" || [regexp {^-+$} $trimmed] } {
      continue
    }
    set parsed 1
    switch -- $phase {
      header {
        if { [regexp {^Startpoint: (\S+)} $trimmed -> name] } {
          dict set path startpoint $name
        } elseif { [regexp {^Endpoint: (\S+)} $trimmed -> name] } {
          dict set path endpoint $name
        } elseif { [regexp {^\(.*\)$} $trimmed] || [regexp {^(Path Group|Path Type|Corner|Scene):} $trimmed] } {
        } elseif { [regexp {^(Fanout\s+)?Cap\s+Slew\s+Delay\s+Time\s+Description$} $trimmed] } {
          set phase launch
        } else {
          set parsed 0
        }
      }
      launch {
        if { [regexp "^$number\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $trimmed -> time clock] } {
          dict set path launch_clock $clock
          add launch_edge $time
        } elseif { [regexp "^$number\\s+($number)\\s+clock source latency$" $trimmed -> time] } {
          add launch_source $time
        } elseif { [regexp "^$number\\s+($number)\\s+clock network delay \\((propagated|ideal)\\)$" $trimmed -> time] } {
          add launch_network $time
        } elseif { [regexp "^$number\\s+($number)\\s+$edge\\s+input external delay$" $trimmed -> time] } {
          add io $time
        } elseif { [regexp "^$number\\s+($number)\\s+time given to startpoint$" $trimmed -> time] } {
          add io $time
        } elseif { [regexp "^(\\S+) \\(net\\)$" $trimmed -> net] } {
        } elseif { [regexp "^((?:$number\\s+)*)$number\\s+($number)\\s+$edge\\s+(\\S+) \\((\\S+)\\)$" \
                      $trimmed -> columns time pin cell] } {
          set slew [lindex $columns end]
          if { $slew ne "" && $slew > [dict get $path max_slew] } {
            dict set path max_slew $slew
          }
          # A port's drive and its net count together, since the timers
          # split them differently.
          if { $cell eq "in" } {
            add drive $time
            set port_net 1
          } elseif { [info exists port_net] } {
            add drive $time
            unset port_net
          } elseif { $cell eq "out" || [sta::pin_direction [find_endpoint $pin]] eq "input" } {
            dict lappend path wires [list $pin $net [format %.5f [add wire $time]]]
          } else {
            add cell $time
            dict incr path stages
          }
        } elseif { [regexp "^($number)\\s+data arrival time$" $trimmed -> time] } {
          dict set path arrival $time
          set running 0.0
          set phase capture
        } else {
          set parsed 0
        }
      }
      capture {
        if { [regexp "^$number\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $trimmed -> time clock] } {
          dict set path capture_clock $clock
          add capture_edge $time
        } elseif { [regexp "^$number\\s+($number)\\s+clock source latency$" $trimmed -> time] } {
          add capture_source $time
        } elseif { [regexp "^$number\\s+($number)\\s+clock network delay \\((propagated|ideal)\\)$" $trimmed -> time] } {
          add capture_network $time
        } elseif { [regexp "^$number\\s+($number)\\s+clock uncertainty$" $trimmed -> time] } {
          add uncertainty $time
        } elseif { [regexp "^$number\\s+($number)\\s+clock reconvergence pessimism$" $trimmed -> time] } {
          add crpr $time
        } elseif { [regexp "^($number)\\s+$edge\\s+\\S+ \\(\\S+\\)$" $trimmed -> time] } {
          add capture_network $time
        } elseif { [regexp "^$number\\s+($number)\\s+library (setup|hold|recovery|removal) time$" \
                      $trimmed -> time role] } {
          add margin $time
          dict set path role $role
        } elseif { [regexp "^$number\\s+($number)\\s+clock gating (setup|hold) time$" $trimmed -> time role] } {
          add margin $time
          dict set path role gating_$role
        } elseif { [regexp "^$number\\s+($number)\\s+time borrowed from endpoint$" $trimmed -> time] } {
          add margin $time
        } elseif { [regexp "^$number\\s+($number)\\s+output external delay$" $trimmed -> time] } {
          add margin $time
          dict set path role output
        } elseif { [regexp "^$number\\s+($number)\\s+(max|min)_delay$" $trimmed -> time kind] } {
          add capture_edge $time
          dict set path role ${kind}_delay
        } elseif { [regexp "^($number)\\s+data required time$" $trimmed -> time] } {
          dict set path required $time
          set phase summary
        } else {
          set parsed 0
        }
      }
      summary {
        if { [regexp "^($number)\\s+data (required|arrival) time$" $trimmed] } {
        } elseif { [regexp "^($number)\\s+slack \\((MET|VIOLATED)\\)$" $trimmed -> slack] } {
          dict set path slack $slack
          set phase done
        } else {
          set parsed 0
        }
      }
      done {
        fail "more than one path in a report: $trimmed"
      }
    }
    if { !$parsed } {
      fail "cannot parse report line $lineno: $trimmed"
    }
  }
  if { $phase ne "done" } {
    fail "report ended in its $phase part"
  }
  foreach key {startpoint endpoint arrival required slack} {
    if { ![dict exists $path $key] } {
      fail "report has no $key"
    }
  }
  if { [dict get $path role] eq "" } {
    fail "no check in the report of [dict get $path endpoint]"
  }

  # The parts must give back the report's own times and slack.
  set arrival 0
  foreach key {launch_edge launch_source launch_network io drive cell wire} {
    set arrival [expr {$arrival + [dict get $path $key]}]
  }
  set required 0
  foreach key {capture_edge capture_source capture_network uncertainty crpr margin} {
    set required [expr {$required + [dict get $path $key]}]
  }
  set slack [expr {$check eq "max" ? $required - $arrival : $arrival - $required}]
  if { abs($arrival - [dict get $path arrival]) > 0.00002 || abs($required - [dict get $path required]) > 0.00002
       || abs($slack - [dict get $path slack]) > 0.00003 } {
    fail [format "parts of the path to %s give %.5f, %.5f and slack %.5f, the report says %.5f, %.5f and %.5f" \
      [dict get $path endpoint] $arrival $required $slack [dict get $path arrival] [dict get $path required] \
      [dict get $path slack]]
  }
  return $path
}

# With several path groups at one endpoint, the worst of their paths is kept.
proc report_endpoint {corner check name} {
  set pin [find_endpoint $name]
  sta::redirect_string_begin
  report_checks -path_delay $check -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1 \
    -format full -fields {slew cap input_pins net} -digits 5
  set text [sta::redirect_string_end]
  if { [string trim $text] eq "No paths found." } {
    return ""
  }
  set starts [regexp -all -indices -inline -line {^Startpoint: } $text]
  if { $starts eq {} } {
    fail "cannot parse the report of $name: [string range $text 0 200]"
  }
  set worst ""
  for {set index 0} {$index < [llength $starts]} {incr index} {
    set first [lindex $starts $index 0]
    set last [expr {$index + 1 < [llength $starts] ? [lindex $starts [expr {$index + 1}] 0] - 1 : "end"}]
    set path [parse_path [string range $text $first $last] $check]
    if { ![in_mode [dict get $path launch_clock]] || ![in_mode [dict get $path capture_clock]] } {
      continue
    }
    if { $worst eq "" || [dict get $path slack] < [dict get $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

# Slack alone, for a timer whose reports read differently
proc endpoint_slack {corner check name} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $check -corner $corner -to [find_endpoint $name] \
                 -group_path_count 100 -endpoint_path_count 4] {
    set target [$end target_clk]
    if { ![in_mode [path_clock $end]]
         || ![in_mode [expr {$target eq "NULL" || $target eq "" ? "-" : [get_name $target]}]] } {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The flow's constraints hold every mode at once. Only paths between the
# clocks of the mode under comparison count.
proc in_mode {clock} {
  set clocks [optional CORR_CLOCKS]
  expr {$clocks eq "" || $clock eq "-" || $clock in $clocks}
}

proc path_clock {end} {
  set clock [sta::get_property $end startpoint_clock]
  return [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
}

proc worst_endpoints {check corner} {
  set ends [sta::find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
              -endpoint_path_count 4 -sort_by_slack]
  set names {}
  foreach end [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] {
    set target [$end target_clk]
    if { ![in_mode [path_clock $end]]
         || ![in_mode [expr {$target eq "NULL" || $target eq "" ? "-" : [get_name $target]}]] } {
      continue
    }
    set name [get_full_name [$end pin]]
    if { $name ni $names } {
      lappend names $name
    }
    if { [llength $names] == $::count } {
      break
    }
  }
  return $names
}

if { [optional CORR_CLOCKS] ne "" } {
  emit session $side all mode_clocks $env(CORR_CLOCKS)
}

# ENDPOINTS
# Each side's own worst endpoints, and those that the other side named.
set checks {}
if { [optional CORR_SETUP_CORNER] ne "" } {
  lappend checks max $env(CORR_SETUP_CORNER)
}
if { [optional CORR_HOLD_CORNER] ne "" } {
  lappend checks min $env(CORR_HOLD_CORNER)
}
if { $checks eq {} } {
  fail "neither CORR_SETUP_CORNER nor CORR_HOLD_CORNER is set"
}
set asked {}
if { [optional CORR_ENDPOINTS] ne "" } {
  set file [open [need_file $env(CORR_ENDPOINTS)]]
  foreach line [split [read $file] \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [llength [split $line \t]] != 2 || [lindex [split $line \t] 0] ni {max min} } {
      fail "cannot parse endpoint line: $line"
    }
    lassign [split $line \t] check name
    dict lappend asked $check $name
  }
  close $file
}

foreach {check corner} $checks {
  set own [worst_endpoints $check $corner]
  set wanted $own
  if { [dict exists $asked $check] } {
    foreach name [dict get $asked $check] {
      if { $name ni $wanted } {
        lappend wanted $name
      }
    }
  }
  foreach name $wanted {
    set origin [expr {[lsearch -exact $own $name] >= 0 ? "own" : "asked"}]
    if { ![optional CORR_DETAIL 1] } {
      set slack [endpoint_slack $corner $check $name]
      if { $slack eq "" } {
        emit nopath $side $corner $check $origin $name
      } else {
        emit slack $side $corner $check $origin $name [format %.5f $slack]
      }
      continue
    }
    set path [report_endpoint $corner $check $name]
    if { $path eq "" } {
      emit nopath $side $corner $check $origin $name
      continue
    }
    if { [dict get $path endpoint] ne $name && [dict get $path endpoint] ne [regsub {/[^/]+$} $name ""] } {
      fail "asked for $name, the report gave [dict get $path endpoint]"
    }
    set row [list path $side $corner $check $origin $name]
    foreach key {startpoint launch_clock capture_clock role} {
      lappend row [dict get $path $key]
    }
    foreach key {launch_edge launch_source launch_network capture_edge capture_source capture_network crpr
                 uncertainty io drive cell wire margin arrival required slack max_slew} {
      lappend row [format %.5f [dict get $path $key]]
    }
    lappend row [dict get $path stages]
    emit {*}$row
    foreach wire [dict get $path wires] {
      emit wire $side $corner $check $name {*}$wire
    }
  }
}
emit end $side
close $out
