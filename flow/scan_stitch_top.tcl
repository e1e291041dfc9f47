# SCAN CHAINS OF THE TOP
# Chain k runs from scan_in[k] through a share of the top's flops, into
# partition u_quad(k/2) chain (k mod 2), and on through more top flops to
# scan_out[k]. The top's flops are shared out by location, west to east, and
# each share is ordered by clock tree: aclk, vclk, mclk and vclk again before
# the partition, vclk after it. aclk and mclk flops thus never meet on a chain,
# the partition takes its scan data from a vclk flop, and every chain ends on
# a vclk flop.
# A lockup latch, clocked by the launching flop's own clock net, stands
# wherever the chain moves to another tree or branch.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_4]
source [file join $::env(FLOW_DIR) clock_trees.tcl]

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

# Clock domain of a flop
proc clock_domain { inst } {
  set domain [clock_tree_of [[$inst findITerm CLK] getNet] 20]
  if { $domain ni {vclk aclk mclk} } {
    utl::error FLW 951 "No clock multiplexer found behind [plain_name $inst]"
  }
  return $domain
}

# A synchronizer's first stage ends no segment of a chain, because a lockup
# latch or a port would then read a flop that may be metastable. First stages
# are the data synchronizers' meta flops and bit 0 of the reset synchronizers'
# chains; their second stages may end a segment like any other flop.
proc synchronizer { name } {
  return [expr {[string match */meta* $name] || [string first {_reset/chain[0]} $name] >= 0}]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour walk through a set of flops from a starting point
proc walk { flops start } {
  set order {}
  set here $start
  set left $flops
  while { [llength $left] } {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      set d [distance $here [center $inst]]
      if { $best_distance < 0 || $d < $best_distance } {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set here [center $inst]
    set left [lreplace $left $best $best]
  }
  return $order
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] != "NULL" } {
    lappend flops [list $inst [lindex [center $inst] 0]]
  }
}
set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
set share [expr {int(ceil([llength $flops] / double($chain_count)))}]

# PORTS AND PARTITIONS
proc port_center { block name } {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set lockups 0
file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
for {set k 0} {$k < $chain_count} {incr k} {
  set partition [$block findInst "u_quad[expr {$k / 2}]"]
  set lane [expr {$k % 2}]
  set group [lrange $flops [expr {$k * $share}] [expr {($k + 1) * $share - 1}]]

  # Before the partition: aclk, a third of the vclk flops, mclk and another
  # third of the vclk flops, so that a vclk flop launches into the partition.
  # After it: the last third, so that the chain ends on a vclk flop.
  set by_domain [dict create vclk {} aclk {} mclk {}]
  foreach inst $group {
    dict lappend by_domain [clock_domain $inst] $inst
  }
  set vclk_flops [dict get $by_domain vclk]
  set third [expr {[llength $vclk_flops] / 3}]
  if { $third < 1 } {
    utl::error FLW 952 "Chain $k has [llength $vclk_flops] vclk flops, too few to stand round mclk and its partition"
  }
  set partition_center [center $partition]
  set scan_in_center [port_center $block "scan_in\[$k\]"]

  set segments {}
  set here $scan_in_center
  foreach {kind members} [list aclk [dict get $by_domain aclk] \
                               vclk [lrange $vclk_flops 0 [expr {$third - 1}]] \
                               mclk [dict get $by_domain mclk] \
                               vclk [lrange $vclk_flops $third [expr {2 * $third - 1}]]] {
    if { [llength $members] } {
      set members [walk $members $here]
      lappend segments [list $kind $members]
      set here [center [lindex $members end]]
    }
  }
  # The last segment before the partition is walked back from the partition's
  # scan input, where its lockup latch stands, so that it ends beside the latch.
  set pin [[$partition findITerm "scan_in\[$lane\]"] getBBox]
  set entry [list [expr {[$pin xMin] - 4 * $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  lassign [lindex $segments end] kind members
  set segments [lreplace $segments end end [list $kind [lreverse [walk $members $entry]]]]
  lappend segments [list partition [list $partition]]
  lappend segments [list vclk_after [walk [lrange $vclk_flops [expr {2 * $third}] end] $partition_center]]

  # A synchronizer's first stage never ends a segment, where a lockup latch or
  # the chain's end would read it.
  set checked {}
  foreach segment $segments {
    lassign $segment kind members
    if { $kind != "partition" && [synchronizer [plain_name [lindex $members end]]] } {
      for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
        if { ![synchronizer [plain_name [lindex $members $i]]] } {
          set swap [lindex $members $i]
          set members [lreplace $members $i $i [lindex $members end]]
          set members [lreplace $members end end $swap]
          break
        }
      }
      if { [synchronizer [plain_name [lindex $members end]]] } {
        utl::error FLW 955 "Chain $k: a $kind segment of synchronizer first stages alone: [lmap m $members {plain_name $m}]"
      }
    }
    lappend checked [list $kind $members]
  }
  set segments $checked

  # STITCH
  # previous_net is the scan data that the next element takes, previous_clock
  # the clock net of the element that launched it.
  set scan_in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set partition_in [$partition findITerm "scan_in\[$lane\]"]
  $partition_in disconnect
  set previous_net $scan_in_net
  set previous_clock "NULL"
  set previous_place $scan_in_center
  set previous_segment ""
  set position 1
  foreach segment $segments {
    lassign $segment kind members
    set first [lindex $members 0]
    if { $previous_clock != "NULL" && $kind != $previous_segment } {
      # Lockup latch, transparent while the launching clock is low
      set name "scan_lockup_${k}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      # The latch into a partition stands just outside its scan input
      set place [center $first]
      if { $kind == "partition" } {
        set place $entry
      }
      foreach cell [list $latch $tie] {
        $cell setLocation [lindex $place 0] [lindex $place 1]
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $chain_file "$k $position $name lockup"
      incr position
      incr lockups
    }
    if { $kind == "partition" } {
      $partition_in connect $previous_net
      set partition_out [$partition findITerm "scan_out\[$lane\]"]
      set previous_net [$partition_out getNet]
      if { $previous_net == "NULL" } {
        set previous_net [odb::dbNet_create $block "u_quad[expr {$k / 2}]_scan_out_$lane"]
        $partition_out connect $previous_net
      }
      set previous_clock [[$partition findITerm vclk] getNet]
      set previous_place $partition_center
      puts $chain_file "$k $position [plain_name $partition] partition $lane"
      incr position
    } else {
      foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set previous_net [[$inst findITerm Q] getNet]
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_place [center $inst]
        puts $chain_file "$k $position [plain_name $inst] [lindex [split $kind _] 0]"
        incr position
      }
    }
    set previous_segment [lindex [split $kind _] 0]
  }

  # The RTL ties the scan outputs low; the port now takes the chain's end.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  if { $tied_net != "NULL" && [llength [$tied_net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$tied_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$tied_net getITerms] {
        set inst [$iterm getInst]
        if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $tied_net
    }
  }
  # A buffer beside the port, which sign-off wants between logic and a port
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  set port_net [odb::dbNet_create $block "scan_out_$k"]
  [$buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  utl::info FLW 953 "Scan chain $k: [expr {$position - 1}] elements, [llength $group] top flops, partition [plain_name $partition] chain $lane"
}
close $chain_file
# The latches, ties and buffers made here join the supplies by the power
# grid's connection rules.
global_connect
utl::info FLW 954 "Scan stitch: $chain_count chains, [llength $flops] top flops, $lockups lockup latches"
