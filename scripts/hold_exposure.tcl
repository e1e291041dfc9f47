proc hold_fail {message} {
  puts "HOLD-ERROR: $message"
  exit 1
}

proc hold_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    hold_fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc hold_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    hold_fail "cannot read $path"
  }
  return $path
}

proc emit {args} {
  puts $::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# SESSION
set stage [hold_setting HOLD_STAGE]
set level [hold_setting HOLD_LEVEL]
set mode [hold_setting HOLD_MODE]
if {$stage ni {before after}} {
  hold_fail "HOLD_STAGE is $stage, not before or after"
}
set out [open [hold_setting HOLD_OUT] w]
emit session stage $stage
emit session level $level
emit session mode $mode

# LIBRARIES
foreach lib [hold_setting HOLD_LIBS] {
  if {[catch {read_liberty [hold_file $lib]} message]} {
    hold_fail "read_liberty $lib: $message"
  }
  emit session library [file tail $lib]
}

# LAYOUT
set odb [hold_file [hold_setting HOLD_ODB]]
if {[catch {read_db $odb} message]} {
  hold_fail "read_db $odb: $message"
}
emit session layout $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  hold_fail "$odb holds [$block getName], not $level"
}

proc hold_buffers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# HOLD BUFFERS TAKEN OUT
# Before repair is the tree stage's database without any hold buffer. Each is
# taken out with its input net joined to its loads. Cells that the hold
# repairs resized stay as they are.
if {$stage eq "before"} {
  set removed [llength [hold_buffers]]
  if {$removed == 0} {
    hold_fail "$odb holds no hold buffer to take out"
  }
  foreach inst [hold_buffers] {
    emit removed_buffer [plain [$inst getName]]
  }
  remove_buffers [get_cells [lmap inst [hold_buffers] { plain [$inst getName] }]]
  if {[llength [hold_buffers]]} {
    hold_fail "[llength [hold_buffers]] hold buffers are still in the design"
  }
  emit session removed $removed
}

# PARASITICS
# Before repair the cells are only placed, so wires are estimated with the
# flow's own values for the fast corner. After repair sign-off's extraction is
# read, as sign-off reads it.
if {$stage eq "before"} {
  set ::env(LAYER_RC_CORNER) fast
  source [hold_file [hold_setting HOLD_LAYER_RC]]
  estimate_parasitics -placement
  emit session parasitics placement
} else {
  set spef [hold_file [hold_setting HOLD_SPEF]]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {[catch {read_spef $spef} message]} {
    hold_fail "read_spef $spef: $message"
  }
  sta::set_path_divider /
  emit session parasitics [file tail $spef]
}

# CONSTRAINTS
# Sign-off's effective SDC serves both stages, so that the two read the same
# port delays and reference pins. It is written with capacitance in fF.
set sdc [hold_file [hold_setting HOLD_SDC]]
set_cmd_units -capacitance fF
if {[catch {read_sdc $sdc} message]} {
  hold_fail "read_sdc $sdc: $message"
}
set_cmd_units -capacitance pF
emit session sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# LOCATIONS
proc location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[lindex [[$::block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    emit block [plain [$inst getName]] [[$inst getMaster] getName] \
      [format %.3f [expr {double([$box yMin]) / $dbu}]] [format %.3f [expr {double([$box yMax]) / $dbu}]]
  }
}

# PATHS
# Each query gives the worst hold path of every endpoint that it reaches.
proc paths {query args} {
  set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint {*}$args]
  foreach end $ends {
    set start [get_property $end startpoint]
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    emit path $query [plain [get_full_name [$end pin]]] [ns [$end slack]] [plain [get_full_name $start]] \
      [expr {$launch in {NULL {}} ? "none" : [get_name $launch]}] \
      [expr {$capture in {NULL {}} ? "none" : [get_name $capture]}] [$end check_role] {*}[location [$end pin]]
  }
  emit paths $query [llength $ends]
}

paths all
# Partition data inputs: every input but the clock and the test ports
if {$level eq "epd_quad" && $mode eq "func"} {
  set data_inputs [get_ports -quiet {in_* lane_en* meas_* tap_req tap_we tap_lane* tap_addr* tap_wdata* rst_n srst_n}]
  if {[llength $data_inputs] == 0} {
    hold_fail "no partition data inputs found"
  }
  paths ports -from $data_inputs
}
if {$level eq "esraj_epd" && $mode eq "func"} {
  paths vclk_to_aclk -from [get_clocks vclk] -to [get_clocks aclk]
  paths aclk_to_vclk -from [get_clocks aclk] -to [get_clocks vclk]
}
emit worst [ns [sta::worst_slack_cmd min]]

# HOLD BUFFERS AND WHAT THEY SERVE
# A buffer serves the endpoints that its output reaches and the startpoints
# that reach its input, through further buffers and logic. All arcs are
# followed, because the test controls are constant in both modes and the flow
# padded them all the same. A startpoint is a port or a register clock pin,
# given with its clocks.
proc start_label {pin} {
  if {[$pin is_top_level_port]} {
    return "port:[plain [get_full_name $pin]]"
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[llength $clocks] == 0} {
    return "clock:none"
  }
  return [join [lmap clock $clocks { string cat clock: $clock }] " "]
}

if {$stage eq "after" && $mode eq "func"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  emit cell_area [format %.4f $cell_area]

  # Standard-cell area by row, for the use of the south band
  set core [$block getCoreArea]
  emit core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    format %.3f [expr {double($value) / $dbu}] }]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      dict incr rows [lindex [$inst getLocation] 1] [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  dict for {y area} $rows {
    emit row_area [format %.3f [expr {double($y) / $dbu}]] [format %.4f [expr {double($area) / $dbu / $dbu}]]
  }

  foreach inst [hold_buffers] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    emit buffer $name [$master getName] [format %.4f $area] {*}[location $output]
    set endpoints [get_fanout -from $output -endpoints_only -flat -trace_arcs all]
    emit buffer_to $name {*}[lsort -unique [lmap pin $endpoints { plain [get_full_name $pin] }]]
    set startpoints [get_fanin -to $input -startpoints_only -flat -trace_arcs all]
    emit buffer_from $name {*}[lsort -unique [join [lmap pin $startpoints { start_label $pin }]]]
  }
  emit buffers [llength [hold_buffers]]
}

emit end
close $out
