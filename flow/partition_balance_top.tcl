# PARTITION CLOCK ARRIVAL
# The tree builder drives each partition's clock pin ahead of the top's
# registers by the insertion in the partition's view, but its partitions have
# come out up to 0.11 ns early of the top, where 0.1 ns is allowed between a
# partition's mean arrival and the top's. Each partition's mean is taken as its
# pin's slow arrival plus the middle of the view's clock-tree paths, derated
# late as the partition's own cells are, and an early pin is padded one buffer
# at a time until it is within half a buffer of its target.
# After the tree the wires are estimated from placement. That estimate read the
# partitions' offsets 0.05 to 0.06 ns later than the routed wires did in run
# M10, so the routed top (post_route_top.tcl) runs this again on its extracted
# wires, with partition_balance_routed set, and pads what is still early ahead
# of its repair on those wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_cell sg13g2_buf_8
set pad_step 0.10    ;# about one such buffer at the slow corner
set target_offset 0.0
set late_derate 1.05

set view [open $::env(PARTITION_VIEWS)/epd_quad_slow.lib]
set text [read $view]
close $view
set start [string first {pin("vclk")} $text]
set insertion {}
foreach kind {min max} {
  if { $start < 0 || ![regexp -start $start "timing_type : ${kind}_clock_tree_path;\[^\"\]*values\\(\"(\[0-9.\]+)" \
         $text -> value] } {
    utl::error FLW 995 "No $kind clock-tree path on vclk in $::env(PARTITION_VIEWS)/epd_quad_slow.lib"
  }
  lappend insertion $value
}
set inside [expr {$late_derate * ([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

# WIRES
# On the routed top every round extracts again, and new pads are placed
# beside the pin with every other cell locked and routed with their nets.
set routed [expr {[info exists ::partition_balance_routed] && $::partition_balance_routed}]
proc balance_parasitics {routed} {
  if { !$routed } {
    estimate_parasitics -placement
    return
  }
  set spef [file join $::env(RESULTS_DIR) partition_balance.spef]
  extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}

source [file join [file dirname [info script]] eco_route.tcl]

set_case_analysis 0 [get_ports test_mode]
if { $routed } {
  define_process_corner -ext_model_index 0 X
}
balance_parasitics $routed
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq_*"] -filter "name == CLK"] {
  if { "vclk" in [lmap clock [get_property $pin clocks] {get_name $clock}] } {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set top_mean [expr {$sum / $count}]

set padded 0
foreach partition [get_cells -filter "ref_name == epd_quad"] {
  set name [get_full_name $partition]
  set clock_pin [get_pins $name/vclk]
  set location [[$block findInst $name] getLocation]
  set box [[[$block findInst $name] findITerm vclk] getBBox]
  for {set round 0} {$round < 6} {incr round} {
    set offset [expr {[get_property $clock_pin arrival_max_rise] + $inside - $top_mean}]
    utl::info FLW 996 [format "%s: mean arrival %+.3f ns from the top's" $name $offset]
    if { $offset >= $target_offset - $pad_step / 2 } {
      break
    }
    if { $routed } {
      global_route -start_incremental
    }
    set pad [insert_buffer -buffer_cell $pad_cell -load_pins $clock_pin -buffer_name ${name}_clock_pad \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 4.0}]]]
    set_dont_touch $pad
    if { $routed } {
      set names [list [get_full_name [get_cells $pad]]]
      eco_legalize $block $names
      eco_reroute $block $names
    }
    balance_parasitics $routed
    incr padded
  }
}
unset_case_analysis [get_ports test_mode]
utl::info FLW 997 "Partition clock balance: $padded buffers on the partitions' clock pins"
