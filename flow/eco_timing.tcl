# TIMING OF A METAL-ONLY CHANGE, ONE CORNER AND ONE MODE A SESSION
# For the nets of ECO_TIMING_NETS (lines KIND NET), the worst setup and hold
# slack through each, at its driver, as extracted; then the ten worst setup
# and the ten worst hold endpoints of the level, from the ten worst of each
# path group. Run once on the start and once
# on the change, with the same constraints, to set them side by side.
foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_ODB)
# Both levels are routed, so the port budgets count from the tree as sign-off
# counts them, by the registers that the constraints name for this corner.
set ::clock_tree_built 1
set ::sdc_corner $::env(ECO_TIMING_CORNER)
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_TIMING_SPEF)

proc slack_text {value} {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 ? [format %.4f $value] : "none" }]
}

set out [open $::env(ECO_TIMING_OUT) w]
puts $out "# corner $::env(ECO_TIMING_CORNER) sdc [file tail $::env(ECO_TIMING_SDC)] level $::env(ECO_TIMING_LEVEL)"
set file [open $::env(ECO_TIMING_NETS)]
set count 0
foreach line [split [read $file] \n] {
  if { [string trim $line] == "" } {
    continue
  }
  if { ![regexp {^(\S+) (\S+)$} [string trim $line] -> kind name] } {
    error "eco_timing: $::env(ECO_TIMING_NETS): not understood: $line"
  }
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 } {
    # A net that the start lacks, made by the change from a spare's output
    puts $out "net $kind $name absent"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $drivers] == 0 } {
    set drivers [get_ports -quiet -of_objects $net -filter "direction==input"]
  }
  if { [llength $drivers] != 1 } {
    error "eco_timing: net $name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  puts $out "net $kind $name [slack_text [get_property $driver slack_max]] [slack_text [get_property $driver slack_min]]"
  incr count
}
close $file
foreach {kind delay} {setup max hold min} {
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  set index 0
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    incr index
    puts $out "worst $kind $index [lindex $row 1] [slack_text [lindex $row 0]]"
  }
}
close $out
utl::info FLW 1470 "$count nets and the worst endpoints timed at $::env(ECO_TIMING_CORNER), [file tail $::env(ECO_TIMING_SDC)]."
