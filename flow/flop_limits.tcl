# FLOP OUTPUT LIMITS
# Flops are the drivers whose limit long routed wires reach, and the repairs
# judge limits without a margin, so their limit is lowered by CAP_MARGIN. The
# limit is read from the slow Liberty, whose only limited pin is Q.
proc lower_flop_limits { liberty_file } {
  set liberty [open $liberty_file]
  set text [read $liberty]
  close $liberty
  set margin [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
  foreach master {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} {
    set start [string first "cell ($master)" $text]
    if { $start < 0 || ![regexp -start $start {max_capacitance : ([0-9.]+)} $text -> limit] } {
      utl::error FLW 981 "No capacitance limit for $master in $liberty_file"
    }
    set flops [get_cells -quiet -filter "ref_name == $master"]
    if { [llength $flops] } {
      set_max_capacitance [expr {$limit * $margin}] [get_pins -of_objects $flops -filter "direction == output"]
    }
  }
}
