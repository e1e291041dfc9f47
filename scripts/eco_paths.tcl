source [file join [file dirname [info script]] flat_design.tcl]
set mode [flat_setting FLAT_MODE]
set corner [flat_setting FLAT_CORNER]

# REGISTERS OF THE CHANGE
# A patch summary names the registers that its change adds and those whose
# next state it changes. The crossing's registers are looked for among those
# added by the ECO and by the ECOs before it (ECO_CROSSING_SUMMARIES).
proc summary_registers {path} {
  set summary [open [flat_file $path]]
  set registers [dict create added {} changed {}]
  foreach line [split [read $summary] "\n"] {
    if {[regexp {^(added|changed) (\S+)$} $line -> kind name]} {
      dict lappend registers $kind $name
    }
  }
  close $summary
  return $registers
}

set registers [summary_registers [flat_setting ECO_SUMMARY]]
set added [dict get $registers added]
set changed [dict get $registers changed]
if {![llength $added] && ![llength $changed]} {
  flat_fail "the summary names no added or changed register"
}
set chain_added {}
foreach path [flat_setting ECO_CROSSING_SUMMARIES [flat_setting ECO_SUMMARY]] {
  lappend chain_added {*}[dict get [summary_registers $path] added]
}

proc register_cells {names} {
  set cells {}
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      flat_fail "no register $name in the netlist"
    }
    lappend cells $cell
  }
  return $cells
}

# An ECO whose registers cross no clock domain names no crossing, and its
# paths from and into its registers are judged alone.
set crossing_named [expr {[info exists ::env(ECO_CROSSING_FROM)] && [string trim $::env(ECO_CROSSING_FROM)] ne ""}]
set crossing_from {}
set crossing_to {}
if {$crossing_named} {
  set crossing_from [lsearch -all -inline -glob $chain_added [flat_setting ECO_CROSSING_FROM]]
  set crossing_to [lsearch -all -inline -glob $chain_added [flat_setting ECO_CROSSING_TO]]
  if {![llength $crossing_from] || ![llength $crossing_to]} {
    flat_fail "no added register matches [flat_setting ECO_CROSSING_FROM] or [flat_setting ECO_CROSSING_TO]"
  }
  lassign [flat_setting ECO_CROSSING_CLOCKS_$mode] launch_clock capture_clock
}
puts "ECO: [llength $added] added and [llength $changed] changed registers, [llength $crossing_from] of them\
  before the crossing and [llength $crossing_to] after it"

# PATHS
# Each query gives the worst path to every endpoint that it reaches, for
# setup and for hold, into the report.
set report [open [flat_setting ECO_PATHS_REPORT] a]
proc paths {query delay args} {
  global report mode corner
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint]
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    puts $report [list $mode $corner $query [$end check_role] [format %.3f [expr {[$end slack] * 1e9}]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] \
      [expr {$launch in {NULL {}} ? "none" : [get_name $launch]}] \
      [expr {$capture in {NULL {}} ? "none" : [get_name $capture]}] \
      [format %.3f [expr {[$end target_clk_time] * 1e9}]] [$end is_path_delay]]
  }
  return $ends
}

set figures [open [flat_setting FLAT_FIGURES /dev/null] a]
set failed 0
proc figure {name value limit verdict} {
  global figures failed mode corner
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set line [format "eco_%s_%s_%s %s %s %s" $name $mode $corner $value $limit $verdict]
  puts "FIGURE $line"
  puts $figures $line
}

proc worst {ends} {
  set slack ""
  foreach end $ends {
    if {$slack eq "" || [$end slack] < $slack} {
      set slack [$end slack]
    }
  }
  return $slack
}

# Worst slack of a query's ends, which must not be empty
proc judge {name ends} {
  if {![llength $ends]} {
    figure $name none 0.000 FAIL
    return
  }
  set slack [worst $ends]
  figure $name [format %.3f [expr {$slack * 1e9}]] 0.000 [expr {$slack < 0 ? "FAIL" : "PASS"}]
}

# NEW REGISTER INTO THE VCLK LOGIC
# Every register of the copy must be reached from the register block by a
# single-cycle path between the mode's two clocks: captured one capture clock
# period after the launching edge for setup, at that edge for hold, and
# bounded by no path delay.
foreach {check delay} [expr {$crossing_named ? {setup max hold min} : {}}] {
  set ends [paths crossing $delay -from [register_cells $crossing_from] -to [register_cells $crossing_to]]
  judge crossing_$check $ends
  set period [get_property [get_clocks $capture_clock] period]
  set reached {}
  set wrong 0
  foreach end $ends {
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [$end target_clk]]
    set edge [expr {$check eq "setup" ? $period : 0.0}]
    set at [expr {[$end target_clk_time] * 1e9}]
    puts "ECO: $check [get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]\
      [format %.3f [expr {[$end slack] * 1e9}]] ns, $launch to $capture captured at [format %.3f $at] ns"
    if {$launch ne $launch_clock || $capture ne $capture_clock || abs($at - $edge) > 0.001 || [$end is_path_delay]} {
      puts "ECO: $check of [get_full_name [$end pin]] is no single-cycle path from $launch_clock to $capture_clock"
      incr wrong
    }
    lappend reached [get_full_name [get_cells -of_objects [$end pin]]]
  }
  set unreached 0
  foreach name $crossing_to {
    if {$name ni $reached} {
      puts "ECO: no $check path into $name"
      incr unreached
    }
  }
  figure crossing_${check}_unreached $unreached 0 [expr {$unreached ? "FAIL" : "PASS"}]
  figure crossing_${check}_not_single_cycle $wrong 0 [expr {$wrong ? "FAIL" : "PASS"}]
}

# FROM AND INTO THE NEW AND CHANGED REGISTERS
set cells [register_cells [concat $added $changed]]
foreach {check delay} {setup max hold min} {
  set ends [paths from $delay -from $cells]
  puts "ECO: $check from the new and changed registers: [llength $ends] endpoints"
  judge from_$check $ends
  set ends [paths into $delay -to $cells]
  puts "ECO: $check into the new and changed registers: [llength $ends] endpoints"
  judge into_$check $ends
}
close $report
close $figures
exit $failed
