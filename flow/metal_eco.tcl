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
# Opens, dead ends and rings by check_wiring, and the violations that the
# router finds in the shapes, with their report written to METAL_ECO_DRC.
proc wiring_faults {} {
  set faults [check_wiring]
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
# until none is left. A segment also reaches an end that lies along it.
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

# NETS MOVED ASIDE
# METAL_ECO_FREE names nets of the start, beside the change, that an earlier
# route of it found in its way. They are not held, so the router may move them
# aside, and they are written with the touched nets.
set moved_aside {}
if { [info exists ::env(METAL_ECO_FREE)] && [file exists $::env(METAL_ECO_FREE)] } {
  set free [open $::env(METAL_ECO_FREE)]
  foreach name [split [string trim [read $free]]] {
    if { $name == "" || [lsearch -exact $touched $name] >= 0 } {
      continue
    }
    if { [$block findNet $name] == "NULL" } {
      utl::error FLW 1433 "No net $name to move aside."
    }
    lappend moved_aside $name
  }
  close $free
  set touched [lsort -unique [concat $touched $moved_aside]]
  utl::info FLW 1434 "[llength $moved_aside] nets of the start may move aside: [join $moved_aside { }]"
}
set nets {}
foreach name $touched {
  lappend nets [$block findNet $name]
}

set before {}
foreach net $nets {
  dict set before [$net getName] [wire_elements $net]
}

# HELD NETS
# Every other net becomes special, with its wires copied as special wires.
# The router moves routed neighbours aside and stalls on FIXED wires, while
# it neither routes nor moves special nets.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0 } {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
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
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -no_timing -verbose 1 -output_drc $route_drc \
  {*}$::metal_eco_route_args
set report [open $route_drc]
set text [read $report]
close $report
set left 0
set blockers {}
foreach block_text [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  set violating {}
  set others {}
  foreach entry [regexp -all -inline {net:\S+} $block_text] {
    set name [string map {\\ {}} [string range $entry 4 end]]
    if { [lsearch -exact $touched $name] >= 0 } {
      lappend violating $name
    } else {
      lappend others $name
    }
  }
  if { $violating != {} } {
    incr left
    set blockers [lsort -unique [concat $blockers $others]]
  }
}
utl::info FLW 1428 "The route leaves $left violations of touched nets."
if { $left > 0 && [info exists ::env(METAL_ECO_BLOCKERS)] } {
  set out [open $::env(METAL_ECO_BLOCKERS) w]
  puts $out [join $blockers \n]
  close $out
  utl::info FLW 1435 "Held nets in the way: [join $blockers { }]"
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
foreach net $nets {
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

set out [open $::env(METAL_ECO_NETS) w]
puts $out [join $touched \n]
close $out
write_def $::env(METAL_ECO_ROUTED_DEF)
utl::info FLW 1424 "[llength $touched] touched nets ([dict size $created] made, [dict size $losers] lost a pin,\
  [dict size $gainers] gained one) routed in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s."
