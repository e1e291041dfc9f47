foreach lib $::env(UNIT_LIBS) {
  read_liberty $lib
}
read_db $::env(UNIT_ODB)
read_sdc $::env(UNIT_SDC)
source $::env(UNIT_LAYER_RC)
read_spef $::env(UNIT_SPEF)

# CHANGE THAT A UNIT CAN TAKE
# A change at the reach costs one gate with its wire out to the cluster and
# back, and every further gate in series inside the cluster costs a little more.
set reach $::env(UNIT_REACH)
set detour [expr {$::env(UNIT_DETOUR_PER_100UM) * $reach / 100.0}]
set per_gate $::env(UNIT_GATE_NS)

foreach {unit pattern} $::env(UNIT_PINS) {
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    puts "UNIT $unit none: no register data pins match $pattern"
    continue
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  set worst ""
  foreach path $paths {
    if { $worst == "" || [get_property $path slack] < $worst } {
      set worst [get_property $path slack]
    }
  }
  if { $worst == "" } {
    puts "UNIT $unit none: no constrained path"
    continue
  }
  set reachable 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack != "INF" && $slack >= $detour } {
      incr reachable
    }
  }
  set gates 0
  if { $worst >= $detour } {
    set gates [expr {int(floor(($worst - $detour) / $per_gate + 1e-9)) + 1}]
  }
  puts [format "UNIT %s %d %.3f %.2f %d %d" $unit [llength $pins] $worst $detour $gates $reachable]
}
