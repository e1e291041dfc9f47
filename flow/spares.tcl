# SPARE CELLS
# Clusters of spare gates and scan flops are placed after global placement and
# locked there, so that a later change in the metal layers can use them. The
# level's scan stitch follows, and chains the spare flops with the others.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name { object } {
  return [string map {\\ ""} [$object getName]]
}

proc microns { value dbu } {
  return [format %.1f [expr {$value / double($dbu)}]]
}

proc manhattan { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc box_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point with the least largest Manhattan distance to a set of points, found in
# coordinates turned by 45 degrees, where the distance is the larger of the two
# axis distances
proc minimax_center { points } {
  set sums [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
  set differences [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  return [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
}

# Minimax centre of the points that a disc around candidate took, moved out
# of the boxes, or the candidate itself where that would leave one of them out
proc disc_center { points candidate reach boxes } {
  set center [outside_boxes [minimax_center $points] $boxes]
  foreach point $points {
    if { [manhattan $point $center] > $reach } {
      return $candidate
    }
  }
  return $center
}

# Point moved to the nearest place outside a list of boxes. Exits from the
# boxes that hold it are tried, and from there exits from the next box, as far
# as three boxes on.
proc outside_boxes { point boxes } {
  set best $point
  set best_distance -1
  set tried [list $point]
  for {set depth 0} {$depth < 4 && [llength $tried]} {incr depth} {
    set next {}
    foreach candidate $tried {
      set distance [manhattan $point $candidate]
      if { $best_distance >= 0 && $distance >= $best_distance } {
        continue
      }
      lassign $candidate x y
      set free 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          set free 0
          lappend next [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]
        }
      }
      if { $free } {
        set best $candidate
        set best_distance $distance
      }
    }
    set tried $next
  }
  return $best
}

# PLAN
set reach 0
set fanout 0
set plan_gates {}
set plan_flops {}
set tie_masters [dict create]
set clock_lines {}
set plan_clusters {}
set plan_units {}
set keepout_units {}
set plan [open $::env(SPARE_PLAN)]
set line_number 0
while { [gets $plan line] >= 0 } {
  incr line_number
  set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if { [llength $fields] == 0 } {
    continue
  }
  set kind [lindex $fields 0]
  set count [llength $fields]
  set good 1
  switch -- $kind {
    reach -
    fanout {
      set good [expr {$count == 2 && [string is double -strict [lindex $fields 1]] && [lindex $fields 1] > 0}]
      if { $good } {
        set $kind [lindex $fields 1]
      }
    }
    gate -
    flop {
      set good [expr {$count == 3 && [string is integer -strict [lindex $fields 2]] && [lindex $fields 2] > 0}]
      lappend plan_${kind}s [lindex $fields 1] [lindex $fields 2]
    }
    tie {
      set good [expr {$count == 3 && [lindex $fields 2] in {low high}}]
      dict set tie_masters [lindex $fields 2] [lindex $fields 1]
    }
    clock {
      set good [expr {([lindex $fields 2] == "port" && $count == 4) || ([lindex $fields 2] == "pin" && $count == 5)}]
      lappend clock_lines [lrange $fields 1 end]
    }
    cluster {
      set good [expr {$count >= 4}]
      lappend plan_clusters [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
    }
    unit {
      set good [expr {$count == 3 && [string is integer -strict [lindex $fields 2]] && [lindex $fields 2] > 0}]
      lappend plan_units [lindex $fields 1] [lindex $fields 2]
    }
    keepout {
      set good [expr {$count >= 2}]
      lappend keepout_units {*}[lrange $fields 1 end]
    }
    default {
      set good 0
    }
  }
  if { !$good } {
    utl::error FLW 960 "$::env(SPARE_PLAN) line $line_number is not understood: [string trim $line]"
  }
}
close $plan
if { $reach == 0 || $fanout == 0 || [llength $plan_gates] == 0 || [llength $clock_lines] == 0
     || ![dict exists $tie_masters low] || ![dict exists $tie_masters high] } {
  utl::error FLW 960 "$::env(SPARE_PLAN) lacks a reach, fanout, gate, clock or tie line"
}
set reach [expr {round($reach * $dbu)}]
set fanout [expr {int($fanout)}]
foreach cell [concat [dict keys $plan_gates] [dict keys $plan_flops] [dict values $tie_masters]] {
  if { [$db findMaster $cell] == "NULL" } {
    utl::error FLW 960 "$::env(SPARE_PLAN) names $cell, which no library holds"
  }
}

# CLOCK ROOTS
# A pin root is the net that the pin drives, a port root the port's own net
set named_insts [dict create]
foreach line $clock_lines {
  if { [lindex $line 1] == "pin" } {
    dict set named_insts [lindex $line 2] NULL
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $named_insts [plain_name $inst]] } {
    dict set named_insts [plain_name $inst] $inst
  }
}
set root_nets [dict create]
set net_domain [dict create]
foreach line $clock_lines {
  lassign $line domain kind name pin
  set net "NULL"
  if { $kind == "port" } {
    set port [$block findBTerm $name]
    if { $port != "NULL" } {
      set net [$port getNet]
    }
  } elseif { [dict get $named_insts $name] != "NULL" } {
    set iterm [[dict get $named_insts $name] findITerm $pin]
    if { $iterm != "NULL" } {
      set net [$iterm getNet]
    }
  }
  if { $net == "NULL" } {
    utl::error FLW 962 "Clock root of $domain ($kind $name $pin) has no net"
  }
  dict set root_nets $domain $net
  dict set net_domain [$net getName] $domain
}

set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" || [$scan_port getNet] == "NULL" } {
  utl::error FLW 962 "scan_en has no net"
}
set scan_enable [$scan_port getNet]

# REGISTERS AND THEIR CLOCKS
# A clock net is followed back through clock gates (GCLK from CLK) and cells of
# one input and one output until it meets a root. Nets seen on the way share
# the answer.
proc net_domain_of { net memo_name } {
  upvar 1 $memo_name memo
  set path {}
  set domain ""
  while { $net != "NULL" && [llength $path] < 64 } {
    if { [dict exists $memo [$net getName]] } {
      set domain [dict get $memo [$net getName]]
      break
    }
    lappend path [$net getName]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if { [[$driver getMTerm] getName] == "GCLK" && [$master findMTerm CLK] != "NULL" } {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    set inputs {}
    set outputs 0
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      } elseif { [$iterm isOutputSignal] } {
        incr outputs
      }
    }
    if { [llength $inputs] != 1 || $outputs != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach name $path {
    dict set memo $name $domain
  }
  return $domain
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm CLK] == "NULL" || [$master findMTerm Q] == "NULL" } {
    continue
  }
  set name [plain_name $inst]
  set unit top
  if { [string first / $name] >= 0 } {
    set unit [lindex [split $name /] 0]
  }
  set domain [net_domain_of [[$inst findITerm CLK] getNet] net_domain]
  if { $domain == "" } {
    utl::error FLW 963 "The clock of register $name reaches no root of the spare plan"
  }
  lappend registers [list $name $unit $domain [box_center [$inst getBBox]] $inst]
}

# CLUSTER CONTENTS
# Each tie cell drives at most fanout loads: the gate inputs and flop D pins
# low, the flop resets high. A flop's scan input is not tied but looped to its
# own Q, as the scan swap leaves the other flops, because the stitch could not
# take it off a dont_touch tie net.
set low_loads 0
set high_loads 0
dict for {cell count} $plan_gates {
  set inputs 0
  foreach mterm [[$db findMaster $cell] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
      incr inputs
    }
  }
  incr low_loads [expr {$inputs * $count}]
}
dict for {cell count} $plan_flops {
  set master [$db findMaster $cell]
  foreach pin {CLK D SCD SCE RESET_B Q} {
    if { [$master findMTerm $pin] == "NULL" } {
      utl::error FLW 960 "Spare flop $cell has no $pin pin"
    }
  }
  incr low_loads $count
  incr high_loads $count
}
set low_ties [expr {max(1, ($low_loads + $fanout - 1) / $fanout)}]
set high_ties [expr {max(1, ($high_loads + $fanout - 1) / $fanout)}]
set contents [concat $plan_gates $plan_flops \
                [list [dict get $tie_masters low] $low_ties [dict get $tie_masters high] $high_ties]]

# Cells of a cluster, widest first, dealt into rows. The block is about
# square, and up to two taller shapes stand by for narrow spaces, such as the
# channels between the top's partitions.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cells {}
set cluster_width 0
foreach {cell count} $contents {
  set master [$db findMaster $cell]
  for {set k 0} {$k < $count} {incr k} {
    lappend cells [list $cell $k [$master getWidth]]
    incr cluster_width [$master getWidth]
  }
}
set cells [lsort -integer -decreasing -index 2 $cells]
set square_rows [expr {max(1, round(sqrt($cluster_width / double($row_height))))}]
set shapes {}
for {set block_rows $square_rows} {$block_rows <= $square_rows + 2} {incr block_rows} {
  set row_cells [lrepeat $block_rows {}]
  set row_widths [lrepeat $block_rows 0]
  foreach cell $cells {
    set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 2]}]
  }
  set block_width [tcl::mathfunc::max {*}$row_widths]
  set block_width [expr {(($block_width + $site_width - 1) / $site_width) * $site_width}]
  lappend shapes [dict create rows $block_rows width $block_width height [expr {$block_rows * $row_height}] \
                    cells $row_cells]
}

# ROWS AND OBSTACLES
# Rows cut by macros come as several rows at one height. Each height is kept
# here as one row, from its west end to its east end, and the gaps between
# its pieces are obstacles.
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows {}
set blocked {}
foreach y [lsort -integer [dict keys $pieces]] {
  set level [lsort -integer -index 0 [dict get $pieces $y]]
  lassign [lindex $level 0] left right top site orient
  set gaps {}
  foreach piece [lrange $level 1 end] {
    if { [lindex $piece 0] > $right } {
      lappend gaps [list $right [lindex $piece 0]]
    }
    set right [expr {max($right, [lindex $piece 1])}]
  }
  lappend rows [list $y $top $left $right $site $orient]
  lappend blocked $gaps
}

proc block_rows_under { rows_name blocked_name box } {
  upvar 1 $rows_name rows $blocked_name blocked
  lassign $box x0 y0 x1 y1
  set index 0
  foreach row $rows {
    if { $y0 < [lindex $row 1] && $y1 > [lindex $row 0] } {
      lset blocked $index [concat [lindex $blocked $index] [list [list $x0 $x1]]]
    }
    incr index
  }
}

# The flow drops MACRO_PLACE_HALO after the floorplan, so the levels' 2 um
# halo stands in when it is gone
set halo {2 2}
if { [info exists ::env(MACRO_PLACE_HALO)] } {
  set halo $::env(MACRO_PLACE_HALO)
}
set halo_x [expr {round([lindex $halo 0] * $dbu)}]
set halo_y [expr {round([lindex $halo end] * $dbu)}]
set macro_boxes {}
set hard_boxes {}
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
    lappend hard_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                             [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if { [$inst isFixed] } {
    block_rows_under rows blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Soft blockages take spares. At the top they keep logic out of the channels
# between the partitions, but detailed placement still puts registers there
# that global placement left on a partition, and those need spares in reach.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] } {
    lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $hard_boxes {
  block_rows_under rows blocked $box
}

# Registers that global placement left on a macro or a blockage count at the
# nearest point outside it, where detailed placement will move them
set moved_registers 0
set registers [lmap register $registers {
  set point [outside_boxes [lindex $register 3] $hard_boxes]
  if { $point ne [lindex $register 3] } {
    incr moved_registers
  }
  lset register 3 $point
}]
set unit_registers [dict create]
set domain_registers [dict create]
foreach register $registers {
  dict lappend unit_registers [lindex $register 1] $register
  dict lappend domain_registers [lindex $register 2] $register
}

# Each unit's domain is that of most of its registers
set unit_domain [dict create]
dict for {unit members} $unit_registers {
  set votes [dict create]
  foreach register $members {
    dict incr votes [lindex $register 2]
  }
  dict set unit_domain $unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# SOUTH BAND KEEP-OUT
# Below the lowest macro, each register of a keep-out unit keeps spares out of
# its row for 20 um on either side, since hold buffers land there. Whole rows
# would close the band, where global placement spreads those registers.
set kept_out {}
set keepout_margin [expr {20 * $dbu}]
if { [llength $keepout_units] && [llength $macro_boxes] } {
  set south_edge [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
  set pieces 0
  foreach register $registers {
    if { [lindex $register 1] ni $keepout_units } {
      continue
    }
    set box [[lindex $register 4] getBBox]
    set index 0
    foreach row $rows {
      if { [lindex $row 1] <= $south_edge && [$box yMin] < [lindex $row 1] && [$box yMax] > [lindex $row 0] } {
        lset blocked $index [concat [lindex $blocked $index] \
                               [list [list [expr {[$box xMin] - $keepout_margin}] [expr {[$box xMax] + $keepout_margin}]]]]
        lappend kept_out $index
        incr pieces
      }
      incr index
    }
  }
  set kept_out [lsort -integer -unique $kept_out]
  utl::info FLW 966 "Spare keep-out: $pieces row pieces of 20 um around the registers of $keepout_units in\
    [llength $kept_out] rows of the south band below [microns $south_edge $dbu] um"
}

# Cluster centres are planned outside the macros and hard blockages, by half
# the narrowest and lowest block more, where a block can stand
set core [$block getCoreArea]
set planning_boxes $hard_boxes
set half_width [expr {[dict get [lindex $shapes end] width] / 2}]
set half_height [expr {[dict get [lindex $shapes 0] height] / 2}]
set planning_boxes [lmap box $planning_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $half_width}] [expr {$y0 - $half_height}] [expr {$x1 + $half_width}] [expr {$y1 + $half_height}]
}]

# LEGALIZATION
# The block's lower left corner goes to the free site nearest the centre.
# Windows of block_rows neighbouring rows are tried outwards from the centre's
# row, until the vertical offset alone is worse than the best spot found.
proc free_spot { rows_name blocked_name center width height block_rows } {
  upvar 1 $rows_name rows $blocked_name blocked
  lassign $center center_x center_y
  set best {}
  set best_cost -1
  set windows {}
  for {set first 0} {$first + $block_rows <= [llength $rows]} {incr first} {
    lappend windows [list $first [expr {abs([lindex $rows $first 0] + $height / 2 - $center_y)}]]
  }
  foreach window [lsort -integer -index 1 $windows] {
    lassign $window first vertical
    if { $best_cost >= 0 && $vertical >= $best_cost } {
      break
    }
    lassign [lrange [lindex $rows $first] 2 4] left right site
    set origin $left
    set obstacles {}
    set joined 1
    for {set index $first} {$index < $first + $block_rows} {incr index} {
      set row [lindex $rows $index]
      if { $index > $first && ([lindex $row 0] != [lindex $rows [expr {$index - 1}] 1]
                               || [lindex $row 4] != $site || ([lindex $row 2] - $origin) % $site) } {
        set joined 0
        break
      }
      set left [expr {max($left, [lindex $row 2])}]
      set right [expr {min($right, [lindex $row 3])}]
      lappend obstacles {*}[lindex $blocked $index]
    }
    if { !$joined } {
      continue
    }
    lappend obstacles [list $right $right]
    set start $left
    foreach obstacle [lsort -integer -index 0 $obstacles] {
      lassign $obstacle from to
      set from [expr {min($from, $right)}]
      set first_site [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set last_site [expr {$origin + (($from - $width - $origin) / $site) * $site}]
      if { $first_site <= $last_site } {
        set wanted [expr {$origin + round(($center_x - $width / 2.0 - $origin) / $site) * $site}]
        set x [expr {min(max($wanted, $first_site), $last_site)}]
        set cost [expr {abs($x + $width / 2 - $center_x) + $vertical}]
        if { $best_cost < 0 || $cost < $best_cost } {
          set best_cost $cost
          set best [list $x [lindex $rows $first 0] $first $cost]
        }
      }
      set start [expr {max($start, $to)}]
    }
  }
  return $best
}

# CLUSTER CENTRES
# Partition: one cluster for each cluster line, at the minimax centre of its
# units' registers. Top: a greedy cover of each domain's registers by discs,
# each disc then moved to the minimax centre of the registers it covers, and
# more clusters where a unit has fewer within reach than the plan asks.
proc register_points { registers } {
  return [lmap register $registers { lindex $register 3 }]
}

# Greedy cover of points by discs of radius reach, each centred on a point
# moved out of the boxes where a block can stand. The result is the list of
# centres, each moved to the minimax centre of the points that it took.
proc greedy_cover { points reach boxes } {
  set count [llength $points]
  set buckets [dict create]
  set index 0
  foreach point $points {
    dict lappend buckets "[expr {[lindex $point 0] / $reach}] [expr {[lindex $point 1] / $reach}]" $index
    incr index
  }
  set candidates [lmap point $points { outside_boxes $point $boxes }]
  set near {}
  set covering [lrepeat $count {}]
  set gain {}
  set index 0
  foreach candidate $candidates {
    set column [expr {[lindex $candidate 0] / $reach}]
    set row [expr {[lindex $candidate 1] / $reach}]
    set found {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if { [dict exists $buckets $key] } {
          foreach other [dict get $buckets $key] {
            if { [manhattan $candidate [lindex $points $other]] <= $reach } {
              lappend found $other
              lset covering $other [concat [lindex $covering $other] $index]
            }
          }
        }
      }
    }
    lappend near $found
    lappend gain [llength $found]
    incr index
  }
  set covered [lrepeat $count 0]
  set left $count
  set centers {}
  while { $left > 0 } {
    set best [lsearch -exact $gain [tcl::mathfunc::max {*}$gain]]
    # A point that no candidate reaches takes a disc around itself
    if { [lindex $gain $best] == 0 } {
      set best [lsearch -exact $covered 0]
      lset near $best [list $best]
      lset candidates $best [lindex $points $best]
    }
    set taken {}
    foreach other [lindex $near $best] {
      if { ![lindex $covered $other] } {
        lset covered $other 1
        incr left -1
        lappend taken [lindex $points $other]
        foreach candidate [lindex $covering $other] {
          lset gain $candidate [expr {[lindex $gain $candidate] - 1}]
        }
      }
    }
    lappend centers [disc_center $taken [lindex $candidates $best] $reach $boxes]
  }
  return $centers
}

# Clusters within reach of each point
proc clusters_within { points centers reach } {
  return [lmap point $points {
    set within 0
    foreach center $centers {
      if { [manhattan $point $center] <= $reach } {
        incr within
      }
    }
    set within
  }]
}

# Added clusters until a unit has at least minimum within reach of its
# registers: each at the register with the most others close by, apart from
# the clusters added before.
proc unit_short { points centers minimum reach boxes } {
  set within 0
  foreach center $centers {
    foreach point $points {
      if { [manhattan $point $center] <= $reach } {
        incr within
        break
      }
    }
  }
  set added {}
  set density [lmap point $points {
    set close 0
    foreach other $points {
      if { [manhattan $point $other] <= $reach / 2 } {
        incr close
      }
    }
    set close
  }]
  for {set count $within} {$count < $minimum} {incr count} {
    set best {}
    set best_close -1
    foreach point $points close $density {
      set apart 1
      foreach center $added {
        if { [manhattan $point $center] < $reach / 4 } {
          set apart 0
          break
        }
      }
      if { $apart && $close > $best_close } {
        set best $point
        set best_close $close
      }
    }
    if { $best == "" } {
      set best [lindex $points [expr {$count % [llength $points]}]]
    }
    lappend added [outside_boxes $best $boxes]
  }
  return $added
}

# The top's clusters are planned for 90% of the reach, because detailed
# placement still moves registers, furthest in the channels between the
# partitions.
set plan_reach [expr {$reach * 9 / 10}]
set clusters {}
if { [llength $plan_clusters] } {
  foreach {name domain units} $plan_clusters {
    set members {}
    foreach unit $units {
      if { [dict exists $unit_registers $unit] } {
        foreach register [dict get $unit_registers $unit] {
          if { [lindex $register 2] == $domain } {
            lappend members $register
          }
        }
      }
    }
    if { [llength $members] == 0 || ![dict exists $root_nets $domain] } {
      utl::error FLW 960 "Spare cluster $name has no $domain registers in $units"
    }
    lappend clusters [dict create name $name domain $domain center [minimax_center [register_points $members]] \
                        registers $members]
  }
} else {
  dict for {domain members} $domain_registers {
    set number 0
    foreach center [greedy_cover [register_points $members] $plan_reach $planning_boxes] {
      lappend clusters [dict create name [format %s_%02d $domain $number] domain $domain center $center]
      incr number
    }
  }
}

proc domain_centers { clusters domain key } {
  set centers {}
  foreach cluster $clusters {
    if { [dict get $cluster domain] == $domain && [dict exists $cluster $key] } {
      lappend centers [dict get $cluster $key]
    }
  }
  return $centers
}

proc add_clusters { clusters_name domain centers } {
  upvar 1 $clusters_name clusters
  set number [llength [lsearch -all -regexp [lmap cluster $clusters { dict get $cluster name }] "^${domain}_\[0-9\]+$"]]
  foreach center $centers {
    lappend clusters [dict create name [format %s_%02d $domain $number] domain $domain center $center]
    incr number
  }
}

foreach {unit minimum} $plan_units {
  if { ![dict exists $unit_registers $unit] } {
    utl::error FLW 960 "Spare plan unit $unit has no registers"
  }
  set domain [dict get $unit_domain $unit]
  set points [register_points [dict get $unit_registers $unit]]
  add_clusters clusters $domain [unit_short $points [domain_centers $clusters $domain center] $minimum $plan_reach \
                                   $planning_boxes]
}

# SPOTS
# Clusters are legalized in turn, each one an obstacle to the next. A taller
# shape is taken only where it comes closer by more than the square block's
# width for each row that it adds.
proc place_cluster { cluster rows_name blocked_name shapes } {
  upvar 1 $rows_name rows $blocked_name blocked
  set best {}
  set best_cost -1
  set penalty 0
  foreach shape $shapes {
    set spot [free_spot rows blocked [dict get $cluster center] [dict get $shape width] [dict get $shape height] \
                [dict get $shape rows]]
    if { [llength $spot] && ($best_cost < 0 || [lindex $spot 3] + $penalty < $best_cost) } {
      set best [list $spot $shape]
      set best_cost [expr {[lindex $spot 3] + $penalty}]
    }
    incr penalty [dict get [lindex $shapes 0] width]
  }
  if { [llength $best] == 0 } {
    utl::error FLW 964 "No free spot for spare cluster [dict get $cluster name]"
  }
  lassign $best spot shape
  lassign $spot x y first
  set width [dict get $shape width]
  dict set cluster spot [list $x $y $first]
  dict set cluster shape $shape
  dict set cluster middle [list [expr {$x + $width / 2}] [expr {$y + [dict get $shape height] / 2}]]
  for {set index $first} {$index < $first + [dict get $shape rows]} {incr index} {
    lset blocked $index [concat [lindex $blocked $index] [list [list $x [expr {$x + $width}]]]]
  }
  return $cluster
}

set clusters [lmap cluster $clusters { place_cluster $cluster rows blocked $shapes }]

# At the top, registers that the spots have left out of reach, and units now
# short, get more clusters, for at most four rounds
if { [llength $plan_clusters] == 0 } {
  for {set round 0} {$round <= 4} {incr round} {
    set added 0
    dict for {domain members} $domain_registers {
      set points [register_points $members]
      set counts [clusters_within $points [domain_centers $clusters $domain middle] $plan_reach]
      set missed {}
      foreach point $points count $counts {
        if { $count == 0 } {
          lappend missed $point
        }
      }
      if { [llength $missed] } {
        set before [llength $clusters]
        add_clusters clusters $domain [greedy_cover $missed $plan_reach $planning_boxes]
        incr added [expr {[llength $clusters] - $before}]
      }
    }
    foreach {unit minimum} $plan_units {
      set domain [dict get $unit_domain $unit]
      set points [register_points [dict get $unit_registers $unit]]
      set before [llength $clusters]
      add_clusters clusters $domain [unit_short $points [domain_centers $clusters $domain middle] $minimum \
                                       $plan_reach $planning_boxes]
      incr added [expr {[llength $clusters] - $before}]
    }
    if { $added == 0 } {
      break
    }
    if { $round == 4 } {
      utl::error FLW 965 "Spare clusters still leave registers out of reach after four rounds"
    }
    set clusters [lmap cluster $clusters {
      expr {[dict exists $cluster spot] ? $cluster : [place_cluster $cluster rows blocked $shapes]}
    }]
  }
}

# CELLS AND TIES
set spares {}
foreach cluster $clusters {
  set name [dict get $cluster name]
  set domain [dict get $cluster domain]
  lassign [dict get $cluster spot] x y first
  set shape [dict get $cluster shape]

  set lows {}
  set highs {}
  set gates {}
  set flops {}
  for {set row 0} {$row < [dict get $shape rows]} {incr row} {
    set row_y [lindex $rows [expr {$first + $row}] 0]
    set orient [lindex $rows [expr {$first + $row}] 5]
    set cell_x $x
    foreach cell [lindex [dict get $shape cells] $row] {
      lassign $cell master_name k width
      set inst [odb::dbInst_create $block [$db findMaster $master_name] \
                  "spare_${name}_[string map {sg13g2_ ""} $master_name]_$k"]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      incr cell_x $width
      if { $master_name == [dict get $tie_masters low] } {
        lappend lows $inst
      } elseif { $master_name == [dict get $tie_masters high] } {
        lappend highs $inst
      } elseif { [dict exists $plan_flops $master_name] } {
        lappend flops $inst
      } else {
        lappend gates $inst
      }
      lappend spares [list $inst $name $domain]
    }
  }
  set lows [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $lows]
  set highs [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $highs]

  # Loads in the order of their cells, shared out evenly over the ties
  set low_pins {}
  set high_pins {}
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend low_pins $iterm
      }
    }
  }
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops] {
    lappend low_pins [$inst findITerm D]
    lappend high_pins [$inst findITerm RESET_B]
    [$inst findITerm CLK] connect [dict get $root_nets $domain]
    [$inst findITerm SCE] connect $scan_enable
    set q [odb::dbNet_create $block "[$inst getName]_q"]
    [$inst findITerm Q] connect $q
    [$inst findITerm SCD] connect $q
  }
  foreach {level ties pins} [list low $lows $low_pins high $highs $high_pins] {
    set share [expr {([llength $pins] + [llength $ties] - 1) / [llength $ties]}]
    set k 0
    foreach tie $ties {
      set net [odb::dbNet_create $block "spare_${name}_${level}_$k"]
      foreach iterm [$tie getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $pins [expr {$k * $share}] [expr {($k + 1) * $share - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      $tie setDoNotTouch 1
      incr k
    }
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
}

# Supplies of the new cells
global_connect

# TABLE
# Places are the DEF placement points in microns, orientations DEF's names
file mkdir [file dirname $::env(SPARE_TABLE)]
set table [open $::env(SPARE_TABLE) w]
puts $table "# Spare cells of [$block getName], written by flow/spares.tcl after global placement"
puts $table "instance cell cluster domain x_um y_um orientation clock"
set spare_area 0
set spares [lsort -command {apply {{a b} { string compare [[lindex $a 0] getName] [[lindex $b 0] getName] }}} $spares]
foreach spare $spares {
  lassign $spare inst name domain
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
  lassign [$inst getLocation] x y
  set clock -
  if { [$inst findITerm CLK] != "NULL" } {
    set clock [plain_name [[$inst findITerm CLK] getNet]]
  }
  puts $table [format "%s %s %s %s %.3f %.3f %s %s" [$inst getName] [$master getName] $name $domain \
                 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                 [string map {R0 N MX FS MY FN R180 S} [$inst getOrient]] $clock]
}
close $table

# REPORT
set core_area [expr {[$core dx] * double([$core dy])}]
set square [expr {double($dbu) * $dbu}]
utl::info FLW 969 [format "Spare cells: %d clusters, %d cells, %.0f um2; utilization %.2f%% without, %.2f%% with" \
                     [llength $clusters] [llength $spares] [expr {$spare_area / $square}] \
                     [expr {100 * ($cell_area + $macro_area) / $core_area}] \
                     [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
utl::info FLW 969 "Spare reach is measured between cell centres. $moved_registers registers that overlap a macro or\
  blockage count at the nearest point outside it."

# Worst distance from a cluster's registers, which are its units' registers in
# the partition and at the top those of its domain that have it nearest
set nearest [dict create]
foreach register $registers {
  lassign $register name unit domain point
  set best {}
  set best_distance -1
  foreach cluster $clusters {
    if { [dict get $cluster domain] == $domain } {
      set distance [manhattan $point [dict get $cluster middle]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best [dict get $cluster name]
        set best_distance $distance
      }
    }
  }
  dict set nearest $name [list $best $best_distance]
}
foreach cluster $clusters {
  set name [dict get $cluster name]
  set middle [dict get $cluster middle]
  if { [dict exists $cluster registers] } {
    set distances [lmap register [dict get $cluster registers] { manhattan [lindex $register 3] $middle }]
  } else {
    set distances {}
    dict for {register item} $nearest {
      if { [lindex $item 0] == $name } {
        lappend distances [lindex $item 1]
      }
    }
  }
  set worst -
  if { [llength $distances] } {
    set worst [microns [tcl::mathfunc::max {*}$distances] $dbu]
  }
  lassign [dict get $cluster center] center_x center_y
  lassign [dict get $cluster spot] x y
  set shape [dict get $cluster shape]
  utl::info FLW 967 "Spare cluster $name ([dict get $cluster domain]): centre ([microns $center_x $dbu],\
    [microns $center_y $dbu]), block of [dict get $shape rows] rows by [microns [dict get $shape width] $dbu] um at\
    ([microns $x $dbu], [microns $y $dbu]), [llength $distances] registers, worst $worst um"
}
dict for {unit members} $unit_registers {
  set domain [dict get $unit_domain $unit]
  set points [register_points $members]
  set worst [tcl::mathfunc::max {*}[lmap register $members { lindex [dict get $nearest [lindex $register 0]] 1 }]]
  set within 0
  foreach center [domain_centers $clusters $domain middle] {
    foreach point $points {
      if { [manhattan $point $center] <= $reach } {
        incr within
        break
      }
    }
  }
  utl::info FLW 968 "Spare reach of $unit ($domain, [llength $members] registers): nearest cluster at most\
    [microns $worst $dbu] um, $within $domain clusters within [microns $reach $dbu] um of its registers"
}

source $::env(SPARE_STITCH_TCL)
