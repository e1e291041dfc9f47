define_corners {*}$::env(REPORT_CORNERS)
foreach corner $::env(REPORT_CORNERS) {
  foreach lib $::env(REPORT_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

foreach corner $::env(REPORT_CORNERS) {
  puts "CORNER $corner"
  puts "setup_wns [format %.3f [sta::worst_slack -max -corner $corner]]"
  puts "setup_tns [format %.3f [sta::total_negative_slack -max -corner $corner]]"
  puts "hold_wns [format %.3f [sta::worst_slack -min -corner $corner]]"
  puts "hold_tns [format %.3f [sta::total_negative_slack -min -corner $corner]]"
}
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -format end -group_path_count 5
