proc fail {message} {
  puts stderr "correlation_clocks: ERROR: $message"
  exit 1
}

proc need {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
  return $path
}

# SESSION
# Both corners are loaded, as in the flow's own sessions.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [need CLOCKS_LIBS_$corner] {
    read_liberty -corner $corner [need_file $lib]
  }
}
read_db [need_file [need CLOCKS_ODB]]
read_sdc [need_file [need CLOCKS_SDC]]
set_propagated_clock [all_clocks]
source [need_file [need CLOCKS_RC]]

# PARASITICS
set source [need CLOCKS_PARASITICS]
if { $source eq "placement" } {
  foreach file [split [expr {[info exists env(CLOCKS_WIRE_RC)] ? $env(CLOCKS_WIRE_RC) : ""}] ";"] {
    if { $file ne "" } {
      source [need_file $file]
    }
  }
  if { [info exists env(CLOCKS_ESTIMATE_SPEF)] && $env(CLOCKS_ESTIMATE_SPEF) ne "" } {
    estimate_parasitics -placement -spef_file $env(CLOCKS_ESTIMATE_SPEF)
  } else {
    estimate_parasitics -placement
  }
} else {
  read_spef -corner slow [need_file $source]
  read_spef -corner fast [need_file $source]
}

# ARRIVALS
# As the post-tree hook measures them: functional mode, slow corner, late
# rising arrival at the vclk pins of the top's scan flops and of each partition.
set out [open [need CLOCKS_OUT] w]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set count 0
set sum 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"] -filter "name == CLK"] {
  if { "vclk" in [lmap clock [get_property $pin clocks] {get_name $clock}] } {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
if { $count == 0 } {
  fail "no top register on vclk"
}
puts $out "registers\t$count\t[format %.4f [expr {$sum / $count}]]"
set partitions 0
foreach partition [get_cells -filter "ref_name == epd_quad"] {
  set pin [get_pins [get_full_name $partition]/vclk]
  puts $out "partition\t[get_full_name $partition]\t[format %.4f [get_property $pin arrival_max_rise]]"
  incr partitions
}
if { $partitions == 0 && [need CLOCKS_PARTITIONS] } {
  fail "no partition"
}
puts $out "end"
close $out
