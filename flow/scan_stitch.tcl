# SCAN CHAIN STITCH
# The scan flops are ordered along a Hilbert curve over the core, from its
# south-west corner to its south-east one, near the scan_in and scan_out pins,
# and the order is cut into chains of equal length. Each chain starts at a
# buffer beside its scan_in pin and ends at a buffer beside its scan_out pin, in
# place of the tie cell that the RTL leaves on the scan output.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set scan_buffer [$db findMaster sg13g2_buf_2]

# Scan flops are the cells with a scan data pin, whatever their size
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" && [$master findMTerm Q] != "NULL" } {
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 931 "Only [llength $flops] scan flops for $chain_count chains"
}

# Index of a cell on a Hilbert curve of 2^order cells a side, which starts at
# (0, 0) and ends at (2^order - 1, 0)
proc hilbert_index { order x y } {
  set last [expr {(1 << $order) - 1}]
  set index 0
  for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if { !$up } {
      if { $right } {
        set x [expr {$last - $x}]
        set y [expr {$last - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core [$block getCoreArea]
set order 8
set cells [expr {1 << $order}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set column [expr {min($cells - 1, max(0, int(($x - [$core xMin]) * $cells / double([$core dx]))))}]
  set row [expr {min($cells - 1, max(0, int(($y - [$core yMin]) * $cells / double([$core dy]))))}]
  lappend keyed [list [hilbert_index $order $column $row] [$inst getName] $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]

# Drops the tie cell or constant left on a port's net
proc free_port_net { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match "sg13g2_tie*" [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 932 "[$net getName] still drives [$inst getName]"
    }
  }
}

proc place_beside_pin { inst bterm } {
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set total [llength $ordered]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $ordered $first $last]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 933 "No scan_in\[$chain\] or scan_out\[$chain\] port"
  }

  # Input buffer beside scan_in
  set in_buffer [odb::dbInst_create $block $scan_buffer "scan_in_buf_$chain"]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set data [odb::dbNet_create $block "scan_chain_${chain}_0"]
  [$in_buffer findITerm X] connect $data
  place_beside_pin $in_buffer $scan_in

  set position 0
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $data
    set data [[$inst findITerm Q] getNet]
    incr position
    puts $chain_file "$chain $position [string map {\\ ""} [$inst getName]]"
  }

  # Output buffer beside scan_out, in place of the tie cell
  set out_net [$scan_out getNet]
  free_port_net $out_net
  set out_buffer [odb::dbInst_create $block $scan_buffer "scan_out_buf_$chain"]
  [$out_buffer findITerm A] connect $data
  [$out_buffer findITerm X] connect $out_net
  place_beside_pin $out_buffer $scan_out

  utl::info FLW 934 "Scan chain $chain: [llength $members] flops."
}
close $chain_file

# Supplies of the new buffers
global_connect
