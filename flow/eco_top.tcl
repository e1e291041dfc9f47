# FUNCTIONAL ECO ON THE ROUTED TOP
# The patch from eco_cones.py names the registers whose next state changes,
# the registers that the change adds, and the cells of their new fan-in cones.
# The new cones are built beside the old ones, the changed registers' data
# pins move to them, and whatever the old cones leave without a load is
# removed. Only new cells are placed, and every cell of the release database
# stays where it is.

# LIBRARIES, DATABASE AND CONSTRAINTS
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1

# A start read back from DEF, as release 1.3.1's metal change is, carries no
# rules for the supply pins, so the cells and fillers that the stage places
# would stay off the grid. The top's own rules serve.
if {[llength [[ord::get_db_block] getGlobalConnects]] == 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] fastroute.tcl]

# The release kept two thirds of Metal2 and half of Metal3 back for pin access.
# A patch of a few hundred cells needs little of that, and where its nets
# overflow the estimate the global router reroutes their neighbours too.
set_global_routing_layer_adjustment Metal2 $::env(ECO_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ECO_ADJUST_METAL3)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

remove_fillers

# Every cell of the start database is locked until the end, so that neither
# the placer nor the repairs' own legalization can move one.
set start_cells {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if { [$inst getPlacementStatus] in {PLACED FIRM} } {
    lappend start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# Instance names from the netlist keep their hierarchy and bit in the name, which
# the database holds escaped
proc db_name { name } {
  return [string map {/ {\/} [ {\[} ] {\]}} $name]
}

proc find_inst { block name } {
  set inst [$block findInst [db_name $name]]
  if { $inst == "NULL" } {
    set inst [$block findInst $name]
  }
  return $inst
}

proc net_at { block inst_name pin } {
  set inst [find_inst $block $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 1101 "ECO: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 1102 "ECO: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

# An input port's logic hangs behind its pin buffer
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 1103 "ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

global_route -start_incremental

# NEW REGISTERS
# Scan flops from the start, clocked and reset from the net of the register
# beside them, with the scan enable of that register.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set added_cells {}
set eco_anchor {}
foreach {name master siblings} $eco_added {
  set twin [dict get $scan_twin $master]
  set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
  lappend added_cells [db_name $name]
  dict for {pin sibling} $siblings {
    [$inst findITerm $pin] connect [net_at $block $sibling $pin]
  }
  set anchor [lindex [dict values $siblings] 0]
  [$inst findITerm SCE] connect [net_at $block $anchor SCE]
  dict set eco_anchor [db_name $name] $anchor
}

# NEW CONES
# New cells and nets take the stage's name first, apart from those of an
# earlier ECO on the same top.
set prefix $::env(ECO_PREFIX)
set new_nets {}
proc reference_net { block reference } {
  global new_nets
  lassign $reference kind first second
  switch $kind {
    new {
      if { ![dict exists $new_nets $first] } {
        dict set new_nets $first [odb::dbNet_create $block $first]
      }
      return [dict get $new_nets $first]
    }
    port { return [port_net $block $first] }
    start {
      # A copy of an old cell reads the start's nets as that cell did
      set net [$block findNet $first]
      if { $net == "NULL" } {
        utl::error FLW 1117 "ECO: no net $first in the database"
      }
      return $net
    }
    net - inverted {
      # A net of the start that the patch reuses gains one load, a new buffer
      # (an inverter for its complement), which drives the patch's loads, so
      # that its own timing stays.
      if { ![dict exists $new_nets $kind:$first] } {
        set net [$block findNet $first]
        if { $net == "NULL" } {
          utl::error FLW 1116 "ECO: no net $first in the database"
        }
        set index [dict size $new_nets]
        lassign [dict get {net {sg13g2_buf_1 X} inverted {sg13g2_inv_1 Y}} $kind] master output_pin
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${::prefix}_reuse_$index"]
        set output [odb::dbNet_create $block "${::prefix}_reuse_net_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm $output_pin] connect $output
        lappend ::added_cells "${::prefix}_reuse_$index"
        dict set new_nets $kind:$first $output
      }
      return [dict get $new_nets $kind:$first]
    }
    instance { return [net_at $block $first $second] }
    added {
      set iterm [[find_inst $block $first] findITerm $second]
      if { [$iterm getNet] == "NULL" } {
        $iterm connect [odb::dbNet_create $block "${::prefix}_q_[llength [$block getNets]]"]
      }
      return [$iterm getNet]
    }
  }
  utl::error FLW 1104 "ECO: reference $reference not understood"
}

foreach {name master pins} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "${prefix}_$name"]]
  if { $inst == "NULL" } {
    utl::error FLW 1105 "ECO: cannot create ${prefix}_$name ($master)"
  }
  lappend added_cells [db_name "${prefix}_$name"]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [reference_net $block $reference]
  }
}

# DATA PINS OF CHANGED AND NEW REGISTERS
set freed {}
set joined {}
foreach {name pin reference} $eco_register_pins {
  set iterm [[find_inst $block $name] findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend freed $old
  }
  set net [reference_net $block $reference]
  $iterm connect $net
  dict set joined [$net getName] 1
}

# DEAD CELLS OF THE OLD CONES
# A net left without a load (antenna diodes aside) loses its driver, and so on
# back through the cone; registers, macros and clock cells are never removed.
proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getName] == "sg13g2_antennanp" } {
      continue
    }
    lappend loads $iterm
  }
  return [concat $loads [$net getBTerms]]
}

set removed_cells {}
set todo [lmap net $freed { $net getName }]
while { [llength $todo] } {
  set net [$block findNet [lindex $todo 0]]
  set todo [lrange $todo 1 end]
  if { $net == "NULL" || [llength [loads_of $net]] } {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if { $driver == {} } {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if { [regexp {^sg13g2_(s?dfrbp|dllrq|dlh|slgcp|lgcp)} [$master getName]] || [$master getType] != "CORE"
       || [$driver isDoNotTouch] } {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { $input != "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL" } {
      lappend inputs [$input getName]
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
  set todo [concat $todo $inputs]
}
utl::info FLW 1106 "ECO: [llength $added_cells] cells added, [llength $removed_cells] removed"

# SCAN CHAINS
# Each group of new registers joins the chain right after the register beside
# its first bit, which shares its clock tree and branch, so no lockup latch is
# needed. The chain file gets the same order.
# Hold buffers may stand between two neighbours of a chain
proc chain_successor { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^sg13g2_(buf|dlygate|dlyg)} $master] && ![$iterm isOutputSignal] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" } {
        set found [concat $found [chain_successor $output]]
      }
      continue
    }
    if { ($pin == "SCD" && [string match sg13g2_sdfrbp* $master]) || ($pin == "D" && $master == "sg13g2_dllrq_1")
         || ([string match scan_in* $pin] && [[$inst getMaster] getType] == "BLOCK") } {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found $bterm
    }
  }
  return $found
}

set groups {}
foreach name $added_cells {
  if { [dict exists $eco_anchor $name] } {
    dict lappend groups [regsub {\[[0-9]+\].*$} [string map {\\ ""} $name] ""] $name
  }
}
set chain_lines [split [string trim [read [set chain_file [open $::env(ECO_CHAINS_IN)]]]] "\n"]
close $chain_file
dict for {group names} $groups {
  set anchor [dict get $eco_anchor [lindex $names 0]]
  set anchor_inst [find_inst $block $anchor]
  set chain_net {}
  foreach pin {Q Q_N} {
    set iterm [$anchor_inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [llength [chain_successor [$iterm getNet]]] == 1 } {
      set chain_net [$iterm getNet]
    }
  }
  if { $chain_net == {} } {
    utl::error FLW 1107 "ECO: no single chain successor after $anchor"
  }
  set successor [chain_successor $chain_net]
  set previous [$successor getNet]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $successor disconnect
  $successor connect $previous

  set index -1
  for { set line 0 } { $line < [llength $chain_lines] } { incr line } {
    if { [lindex [lindex $chain_lines $line] 2] eq $anchor } {
      set index $line
    }
  }
  if { $index < 0 } {
    utl::error FLW 1108 "ECO: $anchor is not in the chain file"
  }
  lassign [lindex $chain_lines $index] chain position - tree
  set inserted [lmap name $names { list $chain 0 [string map {\\ ""} $name] $tree }]
  set chain_lines [linsert $chain_lines [expr {$index + 1}] {*}[lmap line $inserted { join $line " " }]]
  utl::info FLW 1109 "ECO: $group joins chain $chain after $anchor"
}

# PATCHED NETLIST
# With ECO_NETLIST set, the session writes the netlist with the patch applied
# and ends before anything is placed, for the proof that the stage waits on.
if { [info exists ::env(ECO_NETLIST)] } {
  write_verilog $::env(ECO_NETLIST)
  exit
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the placed cells on its nets, in the
# order of the cones and then back, and the placer legalizes the new cells
# alone into the free sites nearest to that point.
proc neighbour_center { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40
         || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD} } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour != $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM} } {
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if { ![llength $xs] } {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach pass {1 2 3} {
  set names [expr {$pass == 2 ? [lreverse $added_cells] : $added_cells}]
  foreach name $names {
    set inst [$block findInst $name]
    set center [neighbour_center $inst]
    if { $center != {} } {
      $inst setLocation {*}$center
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $added_cells {
  if { [[$block findInst $name] getPlacementStatus] ni {PLACED} } {
    utl::error FLW 1110 "ECO: $name has no placed neighbour"
  }
}
# The placer then spreads the new cells alone around those points, with room
# for their routes, and legalizes them.
global_placement -incremental -routability_driven -density $::env(ECO_PLACE_DENSITY)
detailed_placement
global_connect

# CLOCK LEAVES
# Each group of new registers gets a leaf buffer of its own, a copy of the
# leaf that clocks the register beside it, driven from that leaf's own input
# and placed among the group, so that the group is clocked as its neighbour
# is. The leaves of the tree already hold up to eight sinks, the library's
# fanout limit.
proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc net_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

set max_fanout 8
dict for {group names} $groups {
  set leaf_net [[[$block findInst [lindex $names 0]] findITerm CLK] getNet]
  set leaf [[clock_driver $leaf_net] getInst]
  set parent {}
  foreach iterm [$leaf getITerms] {
    if { [$iterm isInputSignal] } {
      set parent [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    }
  }
  if { ![string match *clkbuf_* [$leaf getName]] || $parent == {} || [net_loads $parent] >= $max_fanout } {
    utl::error FLW 1114 "ECO: the leaf [$leaf getName] that clocks [lindex $names 0] has no input with room"
  }
  set index [llength $added_cells]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "${prefix}_clkbuf_$index"]
  set clock_net [odb::dbNet_create $block "${prefix}_clknet_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm $input_pin] connect $parent
  [$buffer findITerm [[[clock_driver $leaf_net] getMTerm] getName]] connect $clock_net
  set xs {}
  set ys {}
  foreach name $names {
    set clock [[$block findInst $name] findITerm CLK]
    $clock disconnect
    $clock connect $clock_net
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend added_cells [$buffer getName]
  utl::info FLW 1115 "ECO: [llength $names] registers of $group on ${prefix}_clkbuf_$index, a copy of [$leaf getName]"
}
detailed_placement

# REPAIR OF THE NEW CELLS
# Every cell of the release database is don't-touch for the repairs, so that
# only new cells are sized and only new buffers are added.
set touched_at_start {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    if { [$inst isDoNotTouch] } {
      lappend touched_at_start [$inst getName]
    }
    $inst setDoNotTouch 1
  }
}
proc new_cells { block start_cells } {
  set names {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  return $names
}

set open_nets {}
foreach name [new_cells $block $start_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
# A start net that a moved pin joins may be buffered too
set open_nets [dict merge $open_nets $joined]
set nets_touched_at_start {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend nets_touched_at_start [$net getName]
  } elseif { ![dict exists $open_nets [$net getName]] } {
    $net setDoNotTouch 1
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
estimate_parasitics -global_routing

# Flop output limits as in the release's repair on extracted wires
source [file join [file dirname [info script]] flop_limits.tcl]
lower_flop_limits [lindex $::env(ECO_SLOW_LIBS) 0]

proc report_worst { label } {
  utl::info FLW 1111 "ECO $label: worst setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
    worst hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
}
report_worst "global route"

global_route -start_incremental
source $::env(PNR_ECO_REPAIR_TCL)
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
estimate_parasitics -global_routing
report_worst "repaired"

# DETAILED ROUTE
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                  -verbose 1]
detailed_route {*}$route_args

# REPAIR ON EXTRACTED WIRES
# The new paths are timed again on extracted wires (the slow corner's
# capacitance, as the release's routed repair reads it), and what misses is
# mended on new cells and routed again, up to three rounds.
# Where the global router moved the start's nets aside (a congestion pass),
# a start net can come out over its limits. With ECO_OPEN_LIMIT_NETS set,
# such a net loses its don't-touch, so that the repair may buffer it; its
# cells stay as they are.
proc limit_nets { block } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]] {
        set db_net [$block findNet [get_full_name $net]]
        if { $db_net != "NULL" && $db_net ni $nets } {
          lappend nets $db_net
        }
      }
    }
  }
  return $nets
}

for { set round 1 } { $round <= 3 } { incr round } {
  extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  report_worst "extracted, round $round"
  set limits [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
  utl::info FLW 1118 "ECO extracted, round $round: $limits capacitance and slew limits missed"
  if { [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $limits == 0 } {
    break
  }
  if { $::env(ECO_OPEN_LIMIT_NETS) && $limits } {
    set opened 0
    foreach net [limit_nets $block] {
      if { [$net isDoNotTouch] && [$net getName] ni $nets_touched_at_start } {
        $net setDoNotTouch 0
        incr opened
      }
    }
    utl::info FLW 1119 "ECO extracted, round $round: $opened start nets over their limits opened to the repair"
  }
  global_route -start_incremental
  source $::env(PNR_ECO_REPAIR_TCL)
  detailed_placement
  global_connect
  global_route -end_incremental -allow_congestion -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
  detailed_route {*}$route_args
}

# ANTENNAS AND ROUTE FAULTS
for { set round 1 } { $round <= 3 } { incr round } {
  set antennas [check_antennas]
  set category [$block findMarkerCategory DRC]
  set faults [expr {$category == "NULL" ? 0 : [llength [$category getAllMarkers]]}]
  utl::info FLW 1112 "ECO clean-up round $round: $antennas antenna nets, $faults route faults"
  if { $antennas == 0 && $faults == 0 } {
    break
  }
  if { $antennas } {
    repair_antennas
    detailed_placement
  }
  detailed_route {*}$route_args
}

# FILL, DON'T-TOUCH AND THE STAGE'S DATABASE
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getName] ni $touched_at_start } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] && [$net getName] ni $nets_touched_at_start } {
    $net setDoNotTouch 0
  }
}
set count [llength [new_cells $block $start_cells]]
utl::info FLW 1113 "ECO: [llength $removed_cells] cells removed, $count cells new after repair"
foreach {name status} $start_status {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setPlacementStatus $status
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
extract_parasitics -ext_model_file $::env(ROUTED_RC_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
report_worst "final"
write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC_OUT)

# The chain file and the list of removed cells come last, as make expects them
# newer than the database
set chain_out [open $::env(ECO_CHAINS_OUT) w]
set count {}
foreach line $chain_lines {
  lassign $line chain - name
  dict incr count $chain
  puts $chain_out [join [concat $chain [dict get $count $chain] [list $name] [lrange $line 3 end]] " "]
}
close $chain_out
set removed_file [open $::env(ECO_REMOVED) w]
puts $removed_file [join [lsort $removed_cells] "\n"]
close $removed_file
