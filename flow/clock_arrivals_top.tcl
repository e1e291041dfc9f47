# CLOCK ARRIVALS OF THE TOP
# Late rising arrivals at every clock sink, grouped by tree, in one mode and
# one corner, from the database given. The tree edits of the top are judged
# against these figures.
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
if { [info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) != "" } {
  read_spef $::env(ARRIVAL_SPEF)
} else {
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_trees.tcl]

proc plain { name } {
  return [string map {\\ ""} $name]
}

# Tree of a sink
proc tree { pin } {
  set tree [clock_tree_of [[sta::sta_to_db_pin $pin] getNet] 64]
  if { $tree in {vclk aclk mclk} } {
    return ${tree}_tree
  }
  return $tree
}

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value == "" } {
    return ""
  }
  return $value
}

set groups [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [plain [get_full_name $inst]]
  set pin ""
  switch -glob -- $master {
    sg13g2_sdfrbpq_* { set pin [get_pins -quiet $name/CLK] }
    sg13g2_dllrq_* { set pin [get_pins -quiet $name/GATE_N] }
    epd_quad { set pin [get_pins -quiet $name/vclk] }
    RM_IHPSG13_* { set pin [get_pins -quiet $name/A_CLK] }
  }
  if { $pin == "" } {
    continue
  }
  set value [arrival $pin]
  if { $value == "" } {
    continue
  }
  set domain other
  foreach clock [get_property $pin clocks] {
    set domain [get_name $clock]
  }
  set domain "$domain [tree $pin]"
  switch -glob -- $master {
    sg13g2_dllrq_* { set kind lockup }
    epd_quad { set kind partition }
    RM_IHPSG13_* { set kind memory }
    default { set kind flop }
  }
  dict lappend groups "$domain $kind" $value
}
dict for {group values} $groups {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set sorted [lsort -real $values]
  puts [format "ARRIVAL %-28s n %5d min %.3f mean %.3f max %.3f" $group [llength $values] \
    [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}
foreach pin {u_crg/u_vclk_mux/u_cell/X u_crg/u_aclk_mux/u_cell/X u_crg/u_mclk_mux/u_cell/X
             u_crg/u_aclk_gate/u_cell/CLK u_crg/u_aclk_gate/u_cell/GCLK u_crg/u_aclk_mux/u_cell/A1
             u_crg/u_mclk_mux/u_cell/A1 u_crg/u_vclk_mux/u_cell/A1} {
  set object [get_pins -quiet $pin]
  if { $object != "" } {
    puts [format "POINT %-32s %s" $pin [arrival $object]]
  }
}
set port [get_ports aclk_out]
puts [format "POINT %-32s %s" aclk_out [get_property $port arrival_max_rise]]
foreach q {u_quad0 u_quad1 u_quad2 u_quad3} {
  puts [format "PARTITION %s pin %.3f" $q [arrival [get_pins $q/vclk]]]
}
