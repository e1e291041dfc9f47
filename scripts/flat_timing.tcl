source [file join [file dirname [info script]] flat_design.tcl]
set mode [flat_setting FLAT_MODE]
set corner [flat_setting FLAT_CORNER]

# WORST PATHS
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# WORST SLACK
# The figures come last, so that they close the log.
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
  puts [format "FIGURE flat_%s_%s_%s %.3f 0.000 %s" $check $mode $corner $slack $verdict]
}
exit $failed
