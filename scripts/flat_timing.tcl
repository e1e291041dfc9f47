source [file join [file dirname [info script]] flat_design.tcl]
set mode [flat_setting FLAT_MODE]
set corner [flat_setting FLAT_CORNER]

# Early and late rising arrival of one clock at a pin
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> name early late] && $name eq $clock} {
      return [list $early $late]
    }
  }
  flat_fail "no rising $clock arrival at $pin:\n$text"
}

# REFERENCE REGISTERS
# With the top alone and the partitions by their views, as sign-off times
# it, the session only writes the register that the constraints' helper
# picks for each clock's mean arrival.
set references [flat_setting FLAT_REFERENCES none]
if {$references ne "none"} {
  if {$flat_views eq "none"} {
    flat_fail "FLAT_REFERENCES needs the partitions by their views (FLAT_PARTITION_VIEWS)"
  }
  set output [open $references w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual] || ![llength [all_registers -clock $name]]} {
      continue
    }
    set options [at_mean_arrival $name]
    set at [lsearch -exact $options -reference_pin]
    if {$at < 0} {
      flat_fail "no register stands for the mean arrival of $name: $options"
    }
    set pin [lindex $options [expr {$at + 1}]]
    lassign [clock_arrival $pin $name] early late
    puts $output [list $corner $name [get_full_name $pin]]
    puts "FLAT: $name reference [get_full_name $pin] at $early / $late ns"
  }
  close $output
  exit 0
}

# PORT BUDGET REFERENCES
# With a built tree the port budgets must count from the registers found on
# the top alone. The sign-off helper, given the flat design, would take the
# mean over the partitions' registers as well and move every port budget.
if {[flat_setting FLAT_PROPAGATED 0]} {
  if {![info exists ::mean_arrival_pins] || ![dict exists $::mean_arrival_pins $corner]} {
    flat_fail "the constraints name no reference registers for $corner"
  }
  dict for {name pin} [dict get $::mean_arrival_pins $corner] {
    if {![llength [get_clocks -quiet $name]]} {
      continue
    }
    foreach instance $flat_partitions {
      if {[string match $instance/* $pin]} {
        flat_fail "the $name reference $pin lies inside a partition"
      }
    }
    lassign [clock_arrival [get_pins $pin] $name] early late
    puts "FLAT: $name budgets count from $pin at $early / $late ns"
  }
}

# WORST PATHS
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# WORST SLACK
# The figures come last, so that they close the log.
set figures [open [flat_setting FLAT_FIGURES /dev/null] a]
set failed 0
foreach {check delay} {setup max hold min} {
  with_output_to_variable text { report_worst_slack -$delay -digits 3 }
  if {![regexp {worst slack(?: max| min)?\s+(-?[0-9.]+)} $text -> slack]} {
    flat_fail "no $check slack to report:\n$text"
  }
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set figure [format "flat_%s_%s_%s %.3f 0.000 %s" $check $mode $corner $slack $verdict]
  puts "FIGURE $figure"
  puts $figures $figure
}
close $figures
exit $failed
