# WAYS OF A METAL-ONLY CHANGE
# The ways file holds 'detour UM', 'wire_factor F' and, for each way,
# 'way NAME', its window as 'box X1 Y1 X2 Y2' in um, its 'ceiling N', the
# session's blockages as 'block LAYER X1 Y1 X2 Y2' and, for rehearsals only,
# 'move NET' for a net that must move aside. The held
# file, written by scripts/eco_held.py, holds 'margin setup|hold NS' and
# 'held NET REASON' for the nets that no way may move.
proc read_ways {path} {
  set ways [dict create detour {} wire_factor {} ways {}]
  set way {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set words [regsub {#.*} $line {}]
    if { [llength $words] == 0 } {
      continue
    }
    switch -- [lindex $words 0] {
      detour - wire_factor {
        dict set ways [lindex $words 0] [lindex $words 1]
      }
      way {
        set way [lindex $words 1]
        dict set ways ways $way [dict create boxes {} ceiling {} moves {} blocks {}]
      }
      box - move - block {
        if { $way == {} } {
          error "read_ways: $path: [lindex $words 0] before any way"
        }
        set key [dict get {box boxes move moves block blocks} [lindex $words 0]]
        set entry [dict get $ways ways $way]
        dict lappend entry $key [lrange $words 1 end]
        dict set ways ways $way $entry
      }
      ceiling {
        dict set ways ways $way ceiling [lindex $words 1]
      }
      default {
        error "read_ways: $path: not understood: $line"
      }
    }
  }
  close $file
  if { [dict get $ways detour] == {} || [dict get $ways wire_factor] == {} } {
    error "read_ways: $path gives no detour or wire_factor"
  }
  return $ways
}

# Boxes of a way, or of every way, in database units
proc way_boxes {ways {way {}}} {
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set boxes {}
  dict for {name entry} [dict get $ways ways] {
    if { $way != {} && $name != $way } {
      continue
    }
    foreach box [dict get $entry boxes] {
      lappend boxes [lmap value $box { expr { round($value * $dbu) } }]
    }
  }
  return $boxes
}

proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2 } {
      return 1
    }
  }
  return 0
}

# A net is in a window when a wire or via of it above Metal1 overlaps a box
proc net_in_boxes {net boxes} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set metal2 [[[[ord::get_db_block] getTech] findLayer Metal2] getRoutingLevel]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] < $metal2 } {
      continue
    }
    if { [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $boxes] } {
      return 1
    }
  }
  return 0
}

# CLOCK - POWER - GROUND, or a net into a clock pin, as liberty marks it
proc clock_net {net} {
  if { [$net getSigType] in {CLOCK POWER GROUND} } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set key "[[$iterm getInst] getMaster] [$iterm getMTerm]"
    if { ![info exists ::clock_pin($key)] } {
      set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      set pins [get_lib_pins -quiet "*/$name"]
      if { [llength $pins] == 0 } {
        error "clock_net: no liberty pin $name, so [$net getName] cannot be judged"
      }
      set ::clock_pin($key) [expr { [llength $pins] > 0 && [get_property [lindex $pins 0] is_clock] }]
    }
    if { $::clock_pin($key) } {
      return 1
    }
  }
  return 0
}

proc macro_net {net} {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
proc rect_minus {rect boxes} {
  set pieces [list $rect]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if { $x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2 } {
        lappend next $piece
        continue
      }
      if { $x1 < $bx1 } { lappend next [list $x1 $y1 $bx1 $y2] }
      if { $x2 > $bx2 } { lappend next [list $bx2 $y1 $x2 $y2] }
      if { $y1 < $by1 } { lappend next [list [expr { max($x1, $bx1) }] $y1 [expr { min($x2, $bx2) }] $by1] }
      if { $y2 > $by2 } { lappend next [list [expr { max($x1, $bx1) }] $by2 [expr { min($x2, $bx2) }] $y2] }
    }
    set pieces $next
  }
  return $pieces
}


# A net lies within a window when all its wire and vias above Metal1 do
proc net_within {net boxes} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set metal2 [[[[ord::get_db_block] getTech] findLayer Metal2] getRoutingLevel]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] < $metal2 } {
      continue
    }
    if { [rect_minus [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $boxes] != {} } {
      return 0
    }
  }
  return 1
}
