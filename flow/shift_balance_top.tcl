# SHIFT CLOCK BALANCE
# In shift, sclk enters each of the three trees at its test multiplexer. The
# aclk tree below its multiplexer is shorter than the vclk tree by the clock
# gate and multiplexer ahead of it, and the mclk tree is built on its own, so
# their sclk branches need different delays. The tree builder's own balance of
# these branches moved by half a nanosecond between runs, so each branch that
# comes early is padded here, one buffer at a time beside its multiplexer,
# until its tree's mean slow arrival is within half a buffer of the tree that
# came latest. The flow session holds both corners, so arrivals are the slow
# ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_cell sg13g2_buf_2
set pad_step 0.10    ;# about one buffer at the slow corner
set pad_limit 24

source [file join $::env(FLOW_DIR) clock_trees.tcl]

proc balance_name { object } {
  return [string map {\\ ""} [$object getName]]
}

# Tree of a flop
proc balance_tree { inst } {
  set tree [clock_tree_of [[$inst findITerm CLK] getNet] 64]
  if { $tree ni {vclk aclk mclk} } {
    utl::error FLW 991 "No test multiplexer behind [balance_name $inst]"
  }
  return $tree
}

set members [dict create vclk {} aclk {} mclk {}]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] } {
    dict lappend members [balance_tree $inst] [get_pins -of_objects [get_cells [balance_name $inst]] -filter "name == CLK"]
  }
}

proc shift_means { members } {
  set means {}
  dict for {tree pins} $members {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $tree [expr {$sum / [llength $pins]}]
  }
  return $means
}

set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set means [shift_means $members]
utl::info FLW 992 [format "Shift arrivals: vclk %.3f aclk %.3f mclk %.3f" \
  [dict get $means vclk] [dict get $means aclk] [dict get $means mclk]]
set target [tcl::mathfunc::max {*}[dict values $means]]
set padded 0
foreach tree {vclk aclk mclk} {
  set mux [get_pins u_crg/u_${tree}_mux/u_cell/A1]
  set location [[$block findInst "u_crg/u_${tree}_mux/u_cell"] getLocation]
  while { [dict get $means $tree] < $target - $pad_step / 2 } {
    if { $padded == $pad_limit } {
      utl::error FLW 993 "Shift arrivals still apart after $pad_limit buffers"
    }
    set pad [insert_buffer -buffer_cell $pad_cell -load_pins $mux -buffer_name sclk_pad_$tree \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]]
    set_dont_touch $pad
    estimate_parasitics -placement
    set means [shift_means $members]
    incr padded
  }
}
utl::info FLW 992 [format "Shift arrivals: vclk %.3f aclk %.3f mclk %.3f" \
  [dict get $means vclk] [dict get $means aclk] [dict get $means mclk]]
unset_case_analysis [get_ports test_mode]
utl::info FLW 994 "Shift balance: $padded buffers on the sclk branches"
