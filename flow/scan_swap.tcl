# SCAN FLOP SWAP
# Each flop becomes its scan twin with the same name and connections. The scan
# enable goes to the scan_en port, and the scan input is looped to the flop's own
# output until the chains are stitched after global placement. This runs before
# the power grid because the flow's own scan_replace crashes once the grid exists.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en has no net"
}

set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twin [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set new_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$new_inst findITerm $pin] connect $net
  }
  [$new_inst findITerm SCE] connect $scan_enable

  # A kept flop that nothing reads gets an output net of its own for the loop
  if { [dict exists $connections Q] } {
    set scan_data [dict get $connections Q]
  } elseif { [dict exists $connections Q_N] } {
    set scan_data [dict get $connections Q_N]
  } else {
    set scan_data [odb::dbNet_create $block "${name}_scan_q"]
    [$new_inst findITerm Q] connect $scan_data
  }
  [$new_inst findITerm SCD] connect $scan_data
  incr swapped
}
utl::info FLW 902 "Scan swap: $swapped flops replaced by scan flops."
