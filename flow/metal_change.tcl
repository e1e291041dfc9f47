# METAL-ONLY CHANGE ON A ROUTED LEVEL
# This session is scratch: it reads a copy of the level's final DEF, moves one
# input pin to another net and routes the two nets that changed, with every
# other net held. Only those two nets of the DEF that it writes are spliced
# into the patched level.
set start [clock milliseconds]

foreach lef $::env(METAL_CHANGE_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_CHANGE_DEF)
set block [ord::get_db_block]

# WIRING FAULTS
# Opens, dead ends and rings, counted by the procedure wiring_fault_count of
# the hook file in METAL_WIRING_TCL, and the violations that the router finds in
# the shapes, with their report written to METAL_CHANGE_DRC.
if { ![info exists ::env(METAL_WIRING_TCL)] } {
  utl::error FLW 1319 "METAL_WIRING_TCL names no hook file for the count of wiring faults."
}
source $::env(METAL_WIRING_TCL)
if { [info procs wiring_fault_count] == "" } {
  utl::error FLW 1319 "$::env(METAL_WIRING_TCL) gives no procedure wiring_fault_count."
}
proc wiring_faults {} {
  set faults [wiring_fault_count]
  detailed_route -check_only -output_drc $::env(METAL_CHANGE_DRC)
  set report [open $::env(METAL_CHANGE_DRC)]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  return [list $faults $violations]
}

# CHECK OF A PATCHED LEVEL
# With METAL_CHANGE_CHECK set, the DEF that was read is only checked. It may
# have no more wiring faults and violations than the start had, as the
# routing session wrote them to METAL_CHANGE_FAULTS.
if { [info exists ::env(METAL_CHANGE_CHECK)] } {
  set counts [open $::env(METAL_CHANGE_FAULTS)]
  set limit [string trim [read $counts]]
  close $counts
  lassign [wiring_faults] faults violations
  if { $faults > [lindex $limit 0] || $violations > [lindex $limit 1] } {
    utl::error FLW 1313 "$::env(METAL_CHANGE_DEF) has $faults wiring faults and $violations violations,\
      the start [lindex $limit 0] and [lindex $limit 1]."
  }
  utl::info FLW 1314 "$::env(METAL_CHANGE_DEF) has $faults wiring faults and $violations violations,\
    the start [lindex $limit 0] and [lindex $limit 1]."
  exit
}

# FAULTS OF THE START
set out [open $::env(METAL_CHANGE_FAULTS) w]
puts $out [wiring_faults]
close $out

proc find_iterm {block name pin} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1301 "No instance $name in the level."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 1302 "Instance $name ([[$inst getMaster] getName]) has no pin $pin."
  }
  return $iterm
}

# THE EDIT
# METAL_CHANGE_LOAD names the input to free and METAL_CHANGE_DRIVER the
# output that drives it from now on, each as INSTANCE PIN. The driver's own
# net takes the load where it has one, else a net named after the driver's
# pin is made.
set load [find_iterm $block {*}[split $::env(METAL_CHANGE_LOAD)]]
set driver [find_iterm $block {*}[split $::env(METAL_CHANGE_DRIVER)]]
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
set old_net [$load getNet]
if { $old_net == "NULL" } {
  utl::error FLW 1305 "$load_name is on no net."
}
if { [$driver getIoType] != "OUTPUT" } {
  utl::error FLW 1306 "$driver_name is no output."
}
set new_net [$driver getNet]
if { $new_net == "NULL" } {
  set new_net [odb::dbNet_create $block "[[$driver getInst] getName]_[string tolower [[$driver getMTerm] getName]]"]
  $new_net setSigType SIGNAL
  $driver connect $new_net
}
if { $new_net == $old_net } {
  utl::error FLW 1307 "$load_name is already on the net of $driver_name."
}
$load disconnect
$load connect $new_net
utl::info FLW 1308 "$load_name moves from [$old_net getName] to [$new_net getName], driven by $driver_name."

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
      utl::error FLW 1316 "Net [$net getName] has wire of a kind that is not taken apart (opcode $opcode)."
    }
  }
  return $elements
}

proc write_elements {net elements} {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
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

# TIE NET WITHOUT THE FREED PIN
# The tie net keeps its wire, less the via onto the freed pin and the branch
# that led to it alone. The new net starts from that via. A rerouted tie net
# took other ways into its pins, and the frozen check counts every Via1 that
# moves as a change of Metal1.
set freed [pin_shapes [list $load]]
set kept [pin_shapes [$old_net getITerms]]
set original [wire_elements $old_net]
set elements {}
set seeds {}
foreach element $original {
  set on_freed 0
  foreach end [element_ends $element] {
    if { [on_shapes $end $freed] && ![on_shapes $end $kept] } {
      set on_freed 1
    }
  }
  if { !$on_freed } {
    lappend elements $element
  } elseif { [lindex $element 0] == "via" } {
    lappend seeds $element
  }
}
set trimmed [expr {[llength $original] - [llength $elements]}]

# Elements with an end that nothing else reaches and no kept pin is on go,
# until none is left. A segment also reaches an end that lies along it.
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
set before [wire_elements $new_net]
write_elements $old_net $elements
write_elements $new_net [concat $before $seeds]
utl::info FLW 1317 "[$old_net getName] loses $trimmed of its wire elements;\
  [llength $seeds] vias onto the freed pin go to [$new_net getName]."

# HELD NETS
# Every other net becomes special, with its wires copied as special wires.
# The router moves routed neighbours aside and stalls on FIXED wires, while
# it neither routes nor moves special nets.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || $net == $new_net || $net == $old_net } {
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
utl::info FLW 1309 "$held nets held as special nets."

# ROUTE THE CHANGED NETS
# The tie net's wire is kept where it is sound, and mended where the cut
# left too little metal (minimum area at a stack of vias).
set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -no_timing -verbose 1

# WRITE THE CHANGED NETS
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
foreach net [list $old_net $new_net] {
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
    if { $net == $new_net && $element ni $before && ($level < $metal2 || $level > $metal5) } {
      utl::error FLW 1318 "[$net getName] has new wire or a via outside Via1 to Metal5: $element."
    }
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $lengths == {} && $cuts == {} } {
    utl::error FLW 1310 "Net [$net getName] was left without wire."
  }
  set report {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend report "$layer [format %.2f [expr {[dict get $lengths $layer] / 1000.0}]] um"
  }
  foreach layer [lsort [dict keys $cuts]] {
    lappend report "$layer [dict get $cuts $layer]"
  }
  utl::info FLW 1311 "[$net getName]: [join $report {, }]."
}

set out [open $::env(METAL_CHANGE_NETS) w]
puts $out "[$old_net getName]\n[$new_net getName]"
close $out
write_def $::env(METAL_CHANGE_ROUTED_DEF)
utl::info FLW 1312 "Metal change routed in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s."
