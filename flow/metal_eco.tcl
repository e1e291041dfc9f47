# METAL-ONLY ECO ON A ROUTED LEVEL
# A scratch session on a copy of the level's final DEF. The edits of
# METAL_ECO_EDITS move pins from net to net; nothing is added, removed, moved
# or resized. With METAL_ECO_NETLIST set, the session writes the edited
# netlist for its proof and stops. Otherwise it cuts back the wire of every
# net that lost a pin, routes the touched nets in Metal2 to Metal5 with every
# other net held, and writes the DEF whose touched nets are then spliced into
# the patched level.
set start [clock milliseconds]

foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
set block [ord::get_db_block]

# WIRING FAULTS
# Opens, dead ends and rings, counted by the procedure wiring_fault_count of
# the hook file in METAL_WIRING_TCL, and the violations that the router finds in
# the shapes, with their report written to METAL_ECO_DRC.
if { ![info exists ::env(METAL_WIRING_TCL)] } {
  utl::error FLW 1466 "METAL_WIRING_TCL names no hook file for the count of wiring faults."
}
source $::env(METAL_WIRING_TCL)
if { [info procs wiring_fault_count] == "" } {
  utl::error FLW 1466 "$::env(METAL_WIRING_TCL) gives no procedure wiring_fault_count."
}
proc wiring_faults {} {
  set faults [wiring_fault_count]
  detailed_route -check_only -output_drc $::env(METAL_ECO_DRC)
  set report [open $::env(METAL_ECO_DRC)]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  return [list $faults $violations]
}

# CHECK OF A PATCHED LEVEL
# It may have no more wiring faults and violations than the start had, as the
# routing session wrote them to METAL_ECO_FAULTS.
if { [info exists ::env(METAL_ECO_CHECK)] } {
  set counts [open $::env(METAL_ECO_FAULTS)]
  set limit [string trim [read $counts]]
  close $counts
  lassign [wiring_faults] faults violations
  if { $faults > [lindex $limit 0] || $violations > [lindex $limit 1] } {
    utl::error FLW 1413 "$::env(METAL_ECO_DEF) has $faults wiring faults and $violations violations,\
      the start [lindex $limit 0] and [lindex $limit 1]."
  }
  utl::info FLW 1414 "$::env(METAL_ECO_DEF) has $faults wiring faults and $violations violations,\
    the start [lindex $limit 0] and [lindex $limit 1]."
  exit
}

proc find_iterm {block name pin} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1401 "No instance $name in the level."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 1402 "Instance $name ([[$inst getMaster] getName]) has no pin $pin."
  }
  return $iterm
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net of an output pin, made and named after it where the output is open
proc driver_net {block name} {
  lassign [split $name /] inst_name pin
  if { [llength [split $name /]] != 2 } {
    utl::error FLW 1403 "$name names no single instance pin."
  }
  set driver [find_iterm $block $inst_name $pin]
  if { [$driver getIoType] != "OUTPUT" } {
    utl::error FLW 1404 "$name is no output."
  }
  set net [$driver getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${inst_name}_[string tolower $pin]"]
    $net setSigType SIGNAL
    $driver connect $net
    dict set ::created [$net getName] 1
  }
  return $net
}

# FAULTS OF THE START
if { ![info exists ::env(METAL_ECO_NETLIST)] } {
  set out [open $::env(METAL_ECO_FAULTS) w]
  puts $out [wiring_faults]
  close $out
}

# GLOBAL ROUTE OF THE START
# Every net is routed globally before the edits, so that the touched nets are
# routed again against the others' use of each region, not through regions
# that held wires already fill.
if { ![info exists ::env(METAL_ECO_NETLIST)] && ![info exists ::env(METAL_ECO_CHECK)] } {
  set_routing_layers -signal Metal2-Metal5
  global_route -start_incremental -allow_congestion
}

# THE EDITS
# Each line 'pin INSTANCE PIN TARGET' moves an input to TARGET: a net by its
# name, or INSTANCE/PIN of an output, whose net is used or made. Nets that
# lose a pin keep the rest of their wire; nets that gain one are routed to it.
set created {}
set losers {}
set gainers {}
set freed_by_net {}
set moves 0
set edits [open $::env(METAL_ECO_EDITS)]
while { [gets $edits line] >= 0 } {
  set line [string trim [regsub {#.*} $line {}]]
  if { $line == "" } {
    continue
  }
  if { [lindex $line 0] == "register" && [llength $line] == 3 } {
    set flop [$block findInst [lindex $line 1]]
    if { $flop == "NULL" || ![string match sg13g2_sdf* [[$flop getMaster] getName]] } {
      utl::error FLW 1425 "[lindex $line 1] is no flop of the level."
    }
    continue
  }
  if { [llength $line] != 4 || [lindex $line 0] != "pin" } {
    utl::error FLW 1405 "Edit not understood: $line"
  }
  lassign $line kind inst_name pin target
  set load [find_iterm $block $inst_name $pin]
  if { [$load getIoType] != "INPUT" } {
    utl::error FLW 1406 "[iterm_name $load] is no input."
  }
  if { [string first / $target] >= 0 && [$block findNet $target] == "NULL" } {
    set new_net [driver_net $block $target]
  } else {
    set new_net [$block findNet $target]
    if { $new_net == "NULL" } {
      utl::error FLW 1407 "No net $target in the level."
    }
  }
  set old_net [$load getNet]
  if { $old_net == $new_net } {
    utl::error FLW 1408 "[iterm_name $load] is already on [$new_net getName]."
  }
  if { $old_net != "NULL" } {
    if { [$old_net isSpecial] } {
      utl::error FLW 1409 "[iterm_name $load] is on the special net [$old_net getName]."
    }
    dict set losers [$old_net getName] 1
    dict lappend freed_by_net [$old_net getName] [list $load $new_net]
  }
  $load disconnect
  $load connect $new_net
  dict set gainers [$new_net getName] 1
  incr moves
  utl::info FLW 1410 "[iterm_name $load] moves from\
    [expr {$old_net == "NULL" ? "no net" : [$old_net getName]}] to [$new_net getName]."
}
close $edits
if { $moves == 0 } {
  utl::error FLW 1411 "$::env(METAL_ECO_EDITS) holds no edit."
}

# NETLIST FOR THE PROOF
# Fill cells are left out, as the final netlist leaves them out.
if { [info exists ::env(METAL_ECO_NETLIST)] } {
  set fill {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [string match sg13g2_fill_* [$master getName]] } {
        lappend fill [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fill $::env(METAL_ECO_NETLIST)
  utl::info FLW 1412 "$moves pins moved; netlist written to $::env(METAL_ECO_NETLIST)."
  exit
}

# WIRES AS ELEMENTS
# A wire is taken apart into segments {segment LAYER POINT POINT}, vias {via
# VIA X Y} and patches {patch LAYER X Y RECT}, so that single ones can be
# dropped and the rest written back, each as a path of its own.
proc wire_elements {net} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set point {}
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $::odb::dbWireDecoder_PATH } {
      set point {}
    } elseif { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      set next [expr { $opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext] }]
      if { $point != {} } {
        lappend elements [list segment [$decoder getLayer] $point $next]
      }
      set point $next
    } elseif { $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      lappend elements [list via [$decoder getTechVia] {*}[lrange $point 0 1]]
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      lappend elements [list patch [$decoder getLayer] {*}[lrange $point 0 1] [$decoder getRect]]
    } elseif { $opcode != $::odb::dbWireDecoder_ITERM && $opcode != $::odb::dbWireDecoder_BTERM } {
      utl::error FLW 1416 "Net [$net getName] has wire of a kind that is not taken apart (opcode $opcode)."
    }
  }
  return $elements
}

proc write_elements {net elements} {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { $elements == {} } {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element $elements {
    lassign $element kind first second third fourth
    if { $kind == "segment" } {
      $encoder newPath $first ROUTED
      $encoder addPoint {*}$second
      $encoder addPoint {*}$third
    } elseif { $kind == "via" } {
      $encoder newPath [$first getBottomLayer] ROUTED
      $encoder addPoint $second $third
      $encoder addTechVia $first
    } else {
      $encoder newPath $first ROUTED
      $encoder addPoint $second $third
      $encoder addRect {*}$fourth
    }
  }
  $encoder end
}

# Ends of an element as LAYER,X,Y; a via has one on each metal
proc element_ends {element} {
  lassign $element kind first second third
  if { $kind == "segment" } {
    return [list "[$first getName],[join [lrange $second 0 1] ,]" "[$first getName],[join [lrange $third 0 1] ,]"]
  } elseif { $kind == "via" } {
    return [list "[[$first getBottomLayer] getName],$second,$third" "[[$first getTopLayer] getName],$second,$third"]
  }
  return [list "[$first getName],$second,$third"]
}

# Metal shapes of the pins as {LAYER XMIN YMIN XMAX YMAX}
proc pin_shapes {iterms} {
  set shapes {}
  foreach iterm $iterms {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] == "NULL" } {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

proc on_shapes {end shapes} {
  lassign [split $end ,] layer x y
  foreach shape $shapes {
    lassign $shape shape_layer x_min y_min x_max y_max
    if { $layer == $shape_layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max } {
      return 1
    }
  }
  return 0
}

proc along {end segment} {
  lassign [split $end ,] layer x y
  lassign $segment kind segment_layer first second
  if { $layer != [$segment_layer getName] } {
    return 0
  }
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr { $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2) }]
}

# Elements with an end that nothing else reaches and no kept pin is on go,
# until none is left. A segment also reaches an end that lies along it. A
# Via1 on a kept pin stays, so that the router starts from it and Metal1 keeps
# its enclosure.
proc prune {elements kept} {
  set trimmed 0
  set pruning 1
  while { $pruning } {
    set pruning 0
    set reached {}
    foreach element $elements {
      if { [lindex $element 0] != "patch" } {
        foreach end [element_ends $element] {
          dict incr reached $end
        }
      }
    }
    set remaining {}
    foreach element $elements {
      set loose 0
      lassign $element kind first
      if { $kind == "via" && [[$first getBottomLayer] getName] == "Metal1"
           && [on_shapes [lindex [element_ends $element] 0] $kept] } {
        lappend remaining $element
        continue
      }
      foreach end [element_ends $element] {
        set count [expr { [dict exists $reached $end] ? [dict get $reached $end] : 0 }]
        if { [lindex $element 0] != "patch" } {
          incr count -1
        }
        if { $count == 0 && ![on_shapes $end $kept] } {
          foreach other $elements {
            if { [lindex $other 0] == "segment" && $other != $element && [along $end $other] } {
              incr count
            }
          }
        }
        if { $count == 0 && ![on_shapes $end $kept] } {
          set loose 1
        }
      }
      if { $loose } {
        set pruning 1
        incr trimmed
      } else {
        lappend remaining $element
      }
    }
    set elements $remaining
  }
  return [list $elements $trimmed]
}

# NETS THAT LOST A PIN
# Each keeps its wire, less the vias onto its freed pins and the branches that
# led to them alone. A via onto a freed pin goes to the pin's new net, which
# starts from it, so the pin's Via1 stays where it is. A net left with its
# driver alone loses all of its wire.
set seeds {}
dict for {name freed} $freed_by_net {
  set net [$block findNet $name]
  set freed_iterms {}
  foreach entry $freed {
    lappend freed_iterms [lindex $entry 0]
  }
  set kept_iterms [$net getITerms]
  set kept [pin_shapes $kept_iterms]
  set original [wire_elements $net]
  set elements {}
  foreach element $original {
    set target {}
    foreach entry $freed {
      lassign $entry iterm new_net
      foreach end [element_ends $element] {
        if { [on_shapes $end [pin_shapes [list $iterm]]] && ![on_shapes $end $kept] } {
          set target $new_net
        }
      }
    }
    if { $target == {} } {
      lappend elements $element
    } elseif { [lindex $element 0] == "via" } {
      dict lappend seeds [$target getName] $element
    }
  }
  set cut [expr {[llength $original] - [llength $elements]}]
  set loads 0
  foreach iterm $kept_iterms {
    if { [$iterm getIoType] == "INPUT" } {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    set elements {}
    set trimmed [expr {[llength $original] - $cut}]
    utl::info FLW 1417 "$name has no load left and loses all of its wire."
  } else {
    lassign [prune $elements $kept] elements trimmed
  }
  write_elements $net $elements
  utl::info FLW 1418 "$name loses [expr {$cut + $trimmed}] of its [llength $original] wire elements."
}
dict for {name vias} $seeds {
  set net [$block findNet $name]
  write_elements $net [concat [wire_elements $net] $vias]
  utl::info FLW 1419 "$name starts from [llength $vias] vias onto its moved pins."
}

# TOUCHED NETS
set touched [lsort -unique [concat [dict keys $losers] [dict keys $gainers]]]

# Shapes of a net's wire as LAYER-OR-VIA XMIN YMIN XMAX YMAX
proc net_shapes {net} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set list {}
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      set name [expr { $via == "NULL" ? [[$shape getVia] getName] : [$via getName] }]
      set bottom [expr { $via == "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName] }]
      lappend list [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $bottom]
    } else {
      lappend list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
    }
  }
  return [lsort -unique $list]
}

proc wire_length {elements} {
  set length 0
  foreach element $elements {
    lassign $element kind layer first second
    if { $kind == "segment" } {
      incr length [expr { abs([lindex $second 0] - [lindex $first 0]) + abs([lindex $second 1] - [lindex $first 1]) }]
    }
  }
  return $length
}

# WAYS AND WINDOWS
# With METAL_ECO_WAYS and METAL_ECO_WAY, the signal nets of the start with
# wire in the way's window are not held, so the router may move them aside
# there. Clock and supply nets, nets into a clock pin or a partition, and the
# held thin-path nets of METAL_ECO_HELD stay held. Their count is the way's
# ceiling, which the ways file must give as counted here. METAL_ECO_PLAN
# prints the count of every way and stops.
set movable {}
set strips {}
if { [info exists ::env(METAL_ECO_WAYS)] } {
  source [file join [file dirname [info script]] eco_ways.tcl]
  foreach lib $::env(METAL_ECO_LIBS) {
    read_liberty $lib
  }
  set ways [read_ways $::env(METAL_ECO_WAYS)]
  set held_thin {}
  set no_shorter {}
  set margins {}
  set file [open $::env(METAL_ECO_HELD)]
  foreach line [split [read $file] \n] {
    set words [regsub {#.*} $line {}]
    switch -- [lindex $words 0] {
      "" {}
      margin { dict set margins [lindex $words 1] [lindex $words 2] }
      held { dict set held_thin [lindex $words 1] [lrange $words 2 end] }
      short { dict set no_shorter [lindex $words 1] 1 }
      default { utl::error FLW 1441 "$::env(METAL_ECO_HELD): not understood: $line" }
    }
  }
  close $file
  if { ![dict exists $margins floor] || ![dict exists $margins thin_hold] || ![dict exists $margins short_tolerance] } {
    utl::error FLW 1442 "$::env(METAL_ECO_HELD) gives no floor, thin-hold bound or tolerance on shortening."
  }

  # Why a net of the start may not move, as {KIND TEXT}, or {} where it may
  proc refusal {net} {
    upvar touched touched held_thin held_thin
    if { [lsearch -exact $touched [$net getName]] >= 0 } {
      return {change "is a net of the change"}
    } elseif { [$net isSpecial] } {
      return {clock "is a special net"}
    } elseif { [clock_net $net] } {
      return {clock "is a clock or supply net or drives a clock pin"}
    } elseif { [macro_net $net] } {
      return {macro "reaches a partition or memory pin"}
    } elseif { [dict exists $held_thin [$net getName]] } {
      return [list thin "is on a thin path ([dict get $held_thin [$net getName]])"]
    }
    return {}
  }

  dict for {way entry} [dict get $ways ways] {
    if { ![info exists ::env(METAL_ECO_PLAN)] && $way != $::env(METAL_ECO_WAY) } {
      continue
    }
    set boxes [way_boxes $ways $way]
    set counts [dict create window 0 change 0 clock 0 macro 0 thin 0 beyond 0]
    set way_nets {}
    foreach net [$block getNets] {
      if { ![net_in_boxes $net $boxes] } {
        continue
      }
      dict incr counts window
      set reason [refusal $net]
      if { $reason == {} && ![net_within $net $boxes] } {
        set reason {beyond "has wire beyond the window"}
      }
      if { $reason == {} } {
        lappend way_nets [$net getName]
      } else {
        dict incr counts [lindex $reason 0]
      }
    }
    utl::info FLW 1443 "Way $way: [dict get $counts window] nets with wire in the window, of which\
      [dict get $counts change] of the change, [dict get $counts clock] clock or supply,\
      [dict get $counts macro] into a partition or memory, [dict get $counts thin] on thin paths and\
      [dict get $counts beyond] with wire beyond it; ceiling [llength $way_nets]."
    if { ![info exists ::env(METAL_ECO_PLAN)] } {
      if { [dict get $entry ceiling] != [llength $way_nets] } {
        utl::error FLW 1444 "$::env(METAL_ECO_WAYS) gives way $way a ceiling of [dict get $entry ceiling],\
          the start [llength $way_nets]."
      }
      set movable $way_nets
      set window $boxes
      set forced [dict get $entry moves]
      set way_blocks [dict get $entry blocks]
    }
  }
  if { [info exists ::env(METAL_ECO_PLAN)] } {
    exit
  }
  if { ![info exists window] } {
    utl::error FLW 1445 "$::env(METAL_ECO_WAYS) has no way $::env(METAL_ECO_WAY)."
  }

  set start_shapes {}
  set start_elements {}
  foreach name $movable {
    set net [$block findNet $name]
    dict set start_shapes $name [net_shapes $net]
    dict set start_elements $name [wire_elements $net]
  }

  # Rehearsals name a net that must move: it keeps its Metal1 and Via1 and
  # loses the rest of its wire, the middle half of each old segment longer
  # than a micron is blocked in this session, and the router routes it again
  # from its Via1s another way.
  foreach entry $forced {
    set net [$block findNet [lindex $entry 0]]
    if { $net == "NULL" } {
      utl::error FLW 1446 "No net [lindex $entry 0] to move aside."
    }
    set reason [refusal $net]
    if { $reason != {} } {
      utl::error FLW 1447 "[$net getName] may not move: it [lindex $reason 1]."
    }
    if { [lsearch -exact $movable [$net getName]] < 0 } {
      utl::error FLW 1448 "[$net getName] has no wire in way $::env(METAL_ECO_WAY)'s window."
    }
    set kept {}
    foreach element [wire_elements $net] {
      lassign $element kind first
      if { ($kind == "via" && [[$first getBottomLayer] getName] == "Metal1")
           || ($kind != "via" && [$first getName] == "Metal1") } {
        lappend kept $element
      }
    }
    foreach element [wire_elements $net] {
      lassign $element kind layer first second
      if { $kind != "segment" || [$layer getName] == "Metal1" } {
        continue
      }
      lassign $first x1 y1
      lassign $second x2 y2
      if { abs($x2 - $x1) + abs($y2 - $y1) <= [[$block getTech] getDbUnitsPerMicron] } {
        continue
      }
      set half [expr { [$layer getWidth] / 2 }]
      set quarter_x [expr { abs($x2 - $x1) / 4 }]
      set quarter_y [expr { abs($y2 - $y1) / 4 }]
      odb::dbObstruction_create $block $layer [expr { min($x1, $x2) + $quarter_x - $half }] \
        [expr { min($y1, $y2) + $quarter_y - $half }] [expr { max($x1, $x2) - $quarter_x + $half }] \
        [expr { max($y1, $y2) - $quarter_y + $half }]
    }
    write_elements $net $kept
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 1449 "[$net getName] must move aside: [llength $kept] Metal1 and Via1 elements kept."
  }

  # Layers that the way keeps the change and the moved nets off in this
  # session, such as Metal5 over a memory whose grid strap a leg would cross
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach entry $way_blocks {
    lassign $entry layer_name x1 y1 x2 y2
    set layer [[$block getTech] findLayer $layer_name]
    if { $layer == "NULL" } {
      utl::error FLW 1455 "No layer $layer_name to block."
    }
    odb::dbObstruction_create $block $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $dbu) } }]
    utl::info FLW 1456 "$layer_name blocked from ($x1, $y1) to ($x2, $y2) in this session."
  }

  # A held thin-path wire in the window keeps the track on each side free of
  # new wire, where the start leaves it free: a strip keeps its layer's
  # spacing from every wire of the start.
  set tech [$block getTech]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set reach [expr { 2 * $dbu }]
  set near_window [lmap box $window {
    lassign $box x1 y1 x2 y2
    list [expr { $x1 - $reach }] [expr { $y1 - $reach }] [expr { $x2 + $reach }] [expr { $y2 + $reach }]
  }]
  set start_layer_shapes {}
  foreach layer [$tech getLayers] {
    dict set start_layer_shapes [$layer getName] {}
  }
  # A via counts with its whole outline on both of its metals
  proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  foreach net [$block getNets] {
    set found {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          set names [via_layers [expr { $via == "NULL" ? [$box getBlockVia] : $via }]]
        } else {
          set names [list [[$box getTechLayer] getName]]
        }
        lappend found [list $names [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $shapes begin $wire
      while { [$shapes next $shape] } {
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          set names [via_layers [expr { $via == "NULL" ? [$shape getVia] : $via }]]
        } else {
          set names [list [[$shape getTechLayer] getName]]
        }
        lappend found [list $names [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach entry $found {
      lassign $entry names x1 y1 x2 y2
      if { [overlaps $x1 $y1 $x2 $y2 $near_window] } {
        foreach name $names {
          dict lappend start_layer_shapes $name [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  dict for {name reason} $held_thin {
    set net [$block findNet $name]
    if { $net == "NULL" || ![net_in_boxes $net $window] } {
      continue
    }
    foreach element [wire_elements $net] {
      lassign $element kind layer first second
      if { $kind != "segment" || [$layer getRoutingLevel] < [[$tech findLayer Metal2] getRoutingLevel] } {
        continue
      }
      set grid [$block findTrackGrid $layer]
      set horizontal [expr { [lindex $first 1] == [lindex $second 1] }]
      set pitch [lindex [expr { $horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0] }] 2]
      set half [expr { [$layer getWidth] / 2 }]
      foreach side {-1 1} {
        if { $horizontal } {
          set y [expr { [lindex $first 1] + $side * $pitch }]
          set strip [list [expr { min([lindex $first 0], [lindex $second 0]) }] [expr { $y - $half }] \
                          [expr { max([lindex $first 0], [lindex $second 0]) }] [expr { $y + $half }]]
        } else {
          set x [expr { [lindex $first 0] + $side * $pitch }]
          set strip [list [expr { $x - $half }] [expr { min([lindex $first 1], [lindex $second 1]) }] \
                          [expr { $x + $half }] [expr { max([lindex $first 1], [lindex $second 1]) }]]
        }
        foreach box $window {
          lassign $box bx1 by1 bx2 by2
          lassign $strip sx1 sy1 sx2 sy2
          set clip [list [expr { max($sx1, $bx1) }] [expr { max($sy1, $by1) }] [expr { min($sx2, $bx2) }] \
                         [expr { min($sy2, $by2) }]]
          if { [lindex $clip 0] >= [lindex $clip 2] || [lindex $clip 1] >= [lindex $clip 3] } {
            continue
          }
          set spans [list [expr { $horizontal ? [list [lindex $clip 0] [lindex $clip 2]] \
                                              : [list [lindex $clip 1] [lindex $clip 3]] }]]
          set spacing [$layer getSpacing]
          set near [list [expr { [lindex $clip 0] - $spacing }] [expr { [lindex $clip 1] - $spacing }] \
                         [expr { [lindex $clip 2] + $spacing }] [expr { [lindex $clip 3] + $spacing }]]
          foreach other [dict get $start_layer_shapes [$layer getName]] {
            lassign $other ox1 oy1 ox2 oy2
            if { ![overlaps $ox1 $oy1 $ox2 $oy2 [list $near]] } {
              continue
            }
            set low [expr { ($horizontal ? $ox1 : $oy1) - $spacing }]
            set high [expr { ($horizontal ? $ox2 : $oy2) + $spacing }]
            set cut {}
            foreach span $spans {
              lassign $span a b
              if { $high <= $a || $low >= $b } {
                lappend cut $span
                continue
              }
              if { $low > $a } { lappend cut [list $a $low] }
              if { $high < $b } { lappend cut [list $high $b] }
            }
            set spans $cut
          }
          foreach span $spans {
            lassign $span a b
            set rect [expr { $horizontal ? [list $a [lindex $clip 1] $b [lindex $clip 3]] \
                                         : [list [lindex $clip 0] $a [lindex $clip 2] $b] }]
            odb::dbObstruction_create $block $layer {*}$rect
            lappend strips [list $layer {*}$rect]
          }
        }
      }
    }
  }
  utl::info FLW 1450 "Way $::env(METAL_ECO_WAY): [llength $movable] nets may move aside,\
    [llength $strips] free tracks kept beside held thin-path wire."
}
set nets {}
foreach name [concat $touched $movable] {
  lappend nets [$block findNet $name]
}

set before {}
set before_shapes {}
foreach net $nets {
  dict set before [$net getName] [wire_elements $net]
  dict set before_shapes [$net getName] [net_shapes $net]
}

# HELD NETS
# Every other net becomes special, with its wires copied as special wires.
# The router moves routed neighbours aside and stalls on FIXED wires, while
# it neither routes nor moves special nets.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set routed_names {}
foreach net $nets {
  dict set routed_names [$net getName] 1
}
proc hold_net {net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $net setSpecial
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $routed_names [$net getName]] } {
    continue
  }
  hold_net $net
  incr held
}
utl::info FLW 1420 "$held nets held as special nets, [llength $touched] touched."

# KEEP-OUTS OVER MACROS
# The grid straps across a macro leave Metal5 tracks between them, but Metal4
# is the macro's own, so a net over it can come down only beyond its edges.
# The router instead came down across the southmost strap, and could not mend
# it. In this scratch session Metal5 is blocked over each macro of
# METAL_ECO_KEEP_OUT but for the band of METAL_ECO_KEEP_OUT_BAND um along its
# south edge, below that strap, where a net can still run along the macro.
if { [info exists ::env(METAL_ECO_KEEP_OUT)] } {
  set metal5 [[$block getTech] findLayer Metal5]
  set band [expr {int($::env(METAL_ECO_KEEP_OUT_BAND) * [[$block getTech] getDbUnitsPerMicron])}]
  foreach name $::env(METAL_ECO_KEEP_OUT) {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 1426 "No instance $name to keep Metal5 off."
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [expr {[$box yMin] + $band}] [$box xMax] [$box yMax]
    utl::info FLW 1427 "Metal5 blocked over $name but its south [expr {$band / 1000.0}] um in this session."
  }
}

# KEEP-OUTS BY BOX
# METAL_ECO_BLOCK lists boxes as LAYER X1 Y1 X2 Y2 in um that the touched nets
# keep off in this session, such as the access to a partition's pins.
if { [info exists ::env(METAL_ECO_BLOCK)] } {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach {layer_name x1 y1 x2 y2} $::env(METAL_ECO_BLOCK) {
    set layer [[$block getTech] findLayer $layer_name]
    if { $layer == "NULL" } {
      utl::error FLW 1431 "No layer $layer_name to block."
    }
    odb::dbObstruction_create $block $layer [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] \
      [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]
    utl::info FLW 1432 "$layer_name blocked from ($x1, $y1) to ($x2, $y2) in this session."
  }
}

# ROUTE THE TOUCHED NETS
# The router's report names the violations that are left. Those of a touched
# net are counted, and the held nets beside them written to
# METAL_ECO_BLOCKERS, so that a later route may let them move aside.
set ::metal_eco_route_args {}
if { [info exists ::env(METAL_ECO_ROUTE_TCL)] } {
  source $::env(METAL_ECO_ROUTE_TCL)
}
set route_drc [file rootname $::env(METAL_ECO_DRC)]_route.rpt

# VIA1S PUT BACK
# The router enters again the pins of a net that it routes, and may land a
# pin's Via1 a little off where the start had it, which remakes Metal1 (record
# L1). Held as special wire of the net, Via1s shut the router out of the pins
# altogether. So after the route, where a pin's Via1 of the start is
# gone and the router landed one Via1 of its own on the same pin, the start's
# Via1 goes back and the router's goes, with a Metal2 wire from the one to the
# other, so that the router's wire still reaches it. The route's legality is then judged
# with the rest (FLW-1413 on the patched level).
proc via1_element {element} {
  lassign $element kind first
  return [expr { $kind == "via" && [[$first getBottomLayer] getName] == "Metal1" }]
}
proc via_iterm {element iterms} {
  lassign $element kind via x y
  foreach iterm $iterms {
    if { [on_shapes "Metal1,$x,$y" [pin_shapes [list $iterm]]] } {
      return $iterm
    }
  }
  return {}
}
proc put_back_vias {nets} {
  global block before
  set put_back 0
  foreach net $nets {
    set was [dict get $before [$net getName]]
    set now [wire_elements $net]
    set old_vias {}
    set new_vias {}
    foreach element $was {
      if { [via1_element $element] && $element ni $now } {
        lappend old_vias $element
      }
    }
    foreach element $now {
      if { [via1_element $element] && $element ni $was } {
        lappend new_vias $element
      }
    }
    if { $old_vias == {} } {
      continue
    }
    set iterms [$net getITerms]
    set count 0
    foreach old $old_vias {
      set iterm [via_iterm $old $iterms]
      if { $iterm == {} } {
        continue
      }
      set same {}
      foreach new $new_vias {
        if { [via_iterm $new $iterms] == $iterm } {
          lappend same $new
        }
      }
      if { [llength $same] != 1 } {
        continue
      }
      set new [lindex $same 0]
      set new_vias [lsearch -all -inline -not -exact $new_vias $new]
      set now [lsearch -all -inline -not -exact $now $new]
      lassign $old kind old_via x y
      lassign $new kind new_via nx ny
      set metal2 [[$block getTech] findLayer Metal2]
      # The router's Metal2 patches at its via go with it. A single Metal2 wire
      # that ended at its via and runs in line with the start's via is drawn to
      # that via instead; otherwise a wire joins the two places.
      set kept {}
      set ending {}
      foreach element $now {
        lassign $element kind layer first second
        if { $kind == "patch" && $layer == $metal2 && $first == $nx && $second == $ny } {
          continue
        }
        if { $kind == "segment" && $layer == $metal2 } {
          if { [lrange $first 0 1] == [list $nx $ny] || [lrange $second 0 1] == [list $nx $ny] } {
            lappend ending $element
          }
        }
        lappend kept $element
      }
      set now $kept
      lappend now $old
      set drawn 0
      if { [llength $ending] == 1 } {
        set wire [lindex $ending 0]
        lassign $wire kind layer first second
        set far [expr { [lrange $first 0 1] == [list $nx $ny] ? $second : $first }]
        lassign $far fx fy
        if { ($fx == $nx && $x == $nx) || ($fy == $ny && $y == $ny) } {
          set now [lsearch -all -inline -not -exact $now $wire]
          lappend now [list segment $metal2 $far [list $x $y]]
          set drawn 1
        }
      }
      if { !$drawn && $x != $nx && $y != $ny } {
        lappend now [list segment $metal2 [list $x $y] [list $x $ny]] [list segment $metal2 [list $x $ny] [list $nx $ny]]
      } elseif { !$drawn && ($x != $nx || $y != $ny) } {
        lappend now [list segment $metal2 [list $x $y] [list $nx $ny]]
      }
      incr count
    }
    if { $count > 0 } {
      write_elements $net $now
      incr put_back $count
      utl::info FLW 1457 "[$net getName]: $count Via1s put back where the start had them."
    }

  }
  return $put_back
}

# Shapes of Metal1 and Via1 among a net's shapes
proc base_shapes {shapes} {
  set base {}
  foreach shape $shapes {
    if { [lindex $shape 0] == "Metal1" || [lindex $shape 5] == "Metal1" } {
      lappend base $shape
    }
  }
  return $base
}

# ROUNDS
# Each round routes in detail, puts the start's Via1s back and lets the
# router mend the markers that this leaves beside them. Where that mending
# moves a moved net's Via1 again, the net goes back to its start's wire and is
# held, and the next round routes the rest around it; at most four rounds.
global_route -end_incremental -allow_congestion
set round 0
set reheld {}
while 1 {
  incr round
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -no_timing -verbose 1 -output_drc $route_drc \
    {*}$::metal_eco_route_args
  set report [open $route_drc]
  set text [read $report]
  close $report
  set routed_left 0
  set blockers {}
  set plain_names {}
  foreach name [dict keys $routed_names] {
    dict set plain_names [string map {\\ {}} $name] 1
  }
  foreach block_text [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set violating {}
    set others {}
    foreach entry [regexp -all -inline {net:\S+} $block_text] {
      set name [string map {\\ {}} [string range $entry 4 end]]
      if { [dict exists $plain_names $name] } {
        lappend violating $name
      } else {
        lappend others $name
      }
    }
    if { $violating != {} } {
      incr routed_left
      set blockers [lsort -unique [concat $blockers $others]]
    }
  }
  utl::info FLW 1462 "Round $round: the router leaves $routed_left violations of routed nets."
  set put_back [put_back_vias $nets]
  if { [info procs metal_eco_mend] == "" } {
    utl::error FLW 1465 "METAL_ECO_ROUTE_TCL gives no procedure metal_eco_mend for the mending of each round."
  }
  set left [metal_eco_mend]
  utl::info FLW 1460 "Round $round: $put_back Via1s put back, then $left markers left after mending."
  set again {}
  foreach name $movable {
    set net [$block findNet $name]
    if { [base_shapes [net_shapes $net]] != [base_shapes [dict get $start_shapes $name]] } {
      lappend again $name
    }
  }
  if { $again == {} || $round == 4 } {
    break
  }
  foreach name $again {
    set net [$block findNet $name]
    write_elements $net [dict get $start_elements $name]
    hold_net $net
    dict unset routed_names $name
    lappend reheld $name
  }
  set kept {}
  foreach name $movable {
    if { $name ni $again } {
      lappend kept $name
    }
  }
  set movable $kept
  set kept {}
  foreach net $nets {
    if { [$net getName] ni $again } {
      lappend kept $net
    }
  }
  set nets $kept
  utl::info FLW 1463 "Round $round: [llength $again] moved nets whose Via1s the mending changed go back to their\
    start and are held: [join $again { }]."
}
# The change's own Via1s once more, should the last mending have moved one
set put_back [put_back_vias [lmap name $touched { $block findNet $name }]]
if { $put_back > 0 } {
  utl::info FLW 1464 "$put_back Via1s of the change's nets put back after the last mending."
}
utl::info FLW 1428 "The route leaves $left violations of touched nets, after $round rounds,\
  [llength $reheld] moved nets held again."
if { $left > 0 && [info exists ::env(METAL_ECO_BLOCKERS)] } {
  set out [open $::env(METAL_ECO_BLOCKERS) w]
  puts $out [join $blockers \n]
  close $out
  utl::info FLW 1435 "Held nets in the way: [join $blockers { }]"
}

# NETS MOVED ASIDE
# A movable net that the route left as it was gets its start's wire back and
# is not written. One that moved must keep its Metal1 and Via1, change only
# inside the window, keep its length within the detour, and not get shorter
# where its hold is thin. No new wire of the change or of a moved net may lie
# on a kept free track.
# Shapes of FROM not in OTHERS whose part outside the window OTHERS of the
# same layer do not cover
proc changed_outside {from others window} {
  set faults {}
  foreach shape $from {
    if { $shape in $others } {
      continue
    }
    lassign $shape layer x1 y1 x2 y2 bottom
    set same {}
    foreach other $others {
      if { [lindex $other 0] == $layer } {
        lappend same [lrange $other 1 4]
      }
    }
    if { $bottom != {} } {
      set same {}
    }
    foreach piece [rect_minus [list $x1 $y1 $x2 $y2] $window] {
      if { [rect_minus $piece $same] != {} } {
        lappend faults $shape
        break
      }
    }
  }
  return $faults
}

set moved {}
set move_faults {}
if { $movable != {} } {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set detour [expr { round([dict get $ways detour] * $dbu) }]
  foreach name $movable {
    set net [$block findNet $name]
    set after [net_shapes $net]
    set was [dict get $start_shapes $name]
    if { $after == $was } {
      write_elements $net [dict get $start_elements $name]
      continue
    }
    lappend moved $name
    set base_start {}
    set base_after {}
    foreach {list base} [list $was base_start $after base_after] {
      foreach shape $list {
        if { [lindex $shape 0] == "Metal1" || [lindex $shape 5] == "Metal1" } {
          lappend $base $shape
        }
      }
    }
    if { $base_start != $base_after } {
      lappend move_faults "$name changes its Metal1 or Via1"
    }
    set outside [concat [changed_outside $after $was $window] [changed_outside $was $after $window]]
    if { $outside != {} } {
      lappend move_faults "$name changes outside the window: [lindex $outside 0]"
    }
    set length_start [wire_length [dict get $start_elements $name]]
    set length_after [wire_length [wire_elements $net]]
    if { $length_after - $length_start > $detour } {
      lappend move_faults "$name grows by more than the detour"
    } elseif { $length_start - $length_after > $detour } {
      lappend move_faults "$name gets shorter by more than the detour"
    } elseif { $length_start - $length_after > [dict get $margins short_tolerance] * $dbu
               && [dict exists $no_shorter $name] } {
      lappend move_faults "$name gets shorter on a path whose hold is thin"
    }
    utl::info FLW 1451 "$name moved aside: [format %.2f [expr { $length_start / double($dbu) }]] um of wire before,\
      [format %.2f [expr { $length_after / double($dbu) }]] um after."
  }
  foreach net $nets {
    if { [lsearch -exact $movable [$net getName]] >= 0 && [lsearch -exact $moved [$net getName]] < 0 } {
      continue
    }
    set was [expr { [dict exists $start_shapes [$net getName]] ? [dict get $start_shapes [$net getName]]
                                                               : [dict get $before_shapes [$net getName]] }]
    foreach shape [net_shapes $net] {
      if { [lindex $shape 5] != {} || $shape in $was } {
        continue
      }
      foreach strip $strips {
        if { [[lindex $strip 0] getName] == [lindex $shape 0]
             && [overlaps {*}[lrange $shape 1 4] [list [lrange $strip 1 4]]] } {
          lappend move_faults "[$net getName] has new wire on a free track beside a held thin-path net"
          break
        }
      }
    }
  }
}
# The change's own nets keep their Metal1 and Via1 as the session had them
# before the route, but for a net made from a spare's open output, which lands
# on that output pin.
foreach name $touched {
  set net [$block findNet $name]
  set was [base_shapes [dict get $before_shapes $name]]
  set now [base_shapes [net_shapes $net]]
  foreach shape $was {
    if { $shape ni $now } {
      lappend move_faults "$name, a net of the change, loses Metal1 or Via1 at [lrange $shape 0 4]"
    }
  }
  set pins {}
  if { [dict exists $created $name] } {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set pins [pin_shapes [list $iterm]]
      }
    }
  }
  foreach shape $now {
    if { $shape in $was } {
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    set on_pin 0
    foreach pin $pins {
      lassign $pin pin_layer px1 py1 px2 py2
      if { $pin_layer == "Metal1" && $x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1 } {
        set on_pin 1
      }
    }
    if { !$on_pin } {
      lappend move_faults "$name, a net of the change, gets new Metal1 or Via1 at [lrange $shape 0 4]"
    }
  }
}
utl::info FLW 1452 "The change's [llength $touched] nets and [llength $moved] nets moved aside are written,\
  [expr { [llength $touched] + [llength $moved] }] in all; [expr { [llength $movable] - [llength $moved] }]\
  movable nets were left as they were."
if { [info exists ::env(METAL_ECO_MOVED)] } {
  set out [open $::env(METAL_ECO_MOVED) w]
  puts -nonewline $out [join [concat $moved {}] \n]
  close $out
}

# WRITE THE TOUCHED NETS
# The held nets lose their copies first, because the DEF writer takes no
# special wire that is a patch narrower than its layer's width.
foreach net [$block getNets] {
  if { [$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
    $net destroySWires
    $net clearSpecial
  }
}

# New wire by layer; none may lie outside Metal2 to Metal5, nor a via outside Via1 to Via4
set metal2 [[[$block getTech] findLayer Metal2] getRoutingLevel]
set metal5 [[[$block getTech] findLayer Metal5] getRoutingLevel]
set written [concat $touched $moved]
foreach name $written {
  set net [$block findNet $name]
  set lengths {}
  set cuts {}
  foreach element [wire_elements $net] {
    lassign $element kind first second third
    if { $kind == "segment" } {
      set level [$first getRoutingLevel]
      dict incr lengths [$first getName] [expr {abs([lindex $third 0] - [lindex $second 0])
                                                + abs([lindex $third 1] - [lindex $second 1])}]
    } elseif { $kind == "via" } {
      set level [expr {[[$first getBottomLayer] getRoutingLevel] + 1}]
      dict incr cuts [[[$first getBottomLayer] getUpperLayer] getName]
    } else {
      set level [$first getRoutingLevel]
    }
    if { ($level < $metal2 || $level > $metal5) && $element ni [dict get $before [$net getName]] } {
      utl::error FLW 1421 "[$net getName] has new wire outside Via1 to Metal5: $element."
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if { $pins > 1 && $lengths == {} && $cuts == {} } {
    utl::error FLW 1422 "Net [$net getName] was left without wire."
  }
  set report {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend report "$layer [format %.2f [expr {[dict get $lengths $layer] / 1000.0}]] um"
  }
  foreach layer [lsort [dict keys $cuts]] {
    lappend report "$layer [dict get $cuts $layer]"
  }
  utl::info FLW 1423 "[$net getName] ($pins pins): [join $report {, }]."
}

# ANTENNAS OF THE WRITTEN NETS
# A moved net may grow by the detour on Metal2 and no diode may be added, so
# each written net is checked against the antenna rules here, ahead of the
# strict deck on the GDS.
set antennas 0
foreach name $written {
  if { [check_antennas -net $name] > 0 } {
    incr antennas
    lappend move_faults "$name breaks the antenna rules"
  }
}
utl::info FLW 1461 "Antennas of the [llength $written] written nets: $antennas break the rules."

set out [open $::env(METAL_ECO_NETS) w]
puts $out [join $written \n]
close $out
write_def $::env(METAL_ECO_ROUTED_DEF)
foreach fault $move_faults {
  utl::warn FLW 1453 $fault
}
if { $move_faults != {} } {
  utl::error FLW 1454 "[llength $move_faults] faults of the nets moved aside."
}
utl::info FLW 1424 "[llength $touched] touched nets ([dict size $created] made, [dict size $losers] lost a pin,\
  [dict size $gainers] gained one) routed in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s."
