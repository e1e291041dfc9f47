# RECORD MEMORY CLOCK
# The tree builder hangs the record memory's clock pin on a leaf of its own,
# which on the extracted wires reached it 0.38 ns after the registers that
# take its read data (run P5), while the placement estimate read it 0.02 ns
# before them; the read then had 12 ps to spare. On the routed top, ahead of
# its repair, the pin moves up the tree through buffers, never past an
# inverter, to the latest net whose arrival is not after the mean arrival of
# those registers. The buffers left without a load are removed and the net is
# routed again. partition_balance_top.tcl has set up the extraction.
set block [ord::get_db_block]
set memory [$block findInst u_record/u_mem/u_macro]
if { $memory == "NULL" } {
  utl::error FLW 981 "No record memory u_record/u_mem/u_macro"
}
set_case_analysis 0 [get_ports test_mode]
balance_parasitics 1

set sum 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells {u_record/rec_rdata_q* u_record/recr_data_q*}] -filter "name == CLK"] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if { !$count } {
  utl::error FLW 982 "No read data registers of the record memory"
}
set target [expr {$sum / $count}]

set clock_pin [$memory findITerm A_CLK]
set leaf [$clock_pin getNet]
set chosen $leaf
set net $leaf
set before [get_property [get_pins u_record/u_mem/u_macro/A_CLK] arrival_max_rise]
while { $before > $target } {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
  set chosen $net
  if { [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] <= $target } {
    break
  }
}

if { $chosen != $leaf } {
  global_route -start_incremental
  $clock_pin disconnect
  $clock_pin connect $chosen
  set net $leaf
  while { $net != "NULL" && [llength [$net getITerms]] == 1 } {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $next
  }
  eco_reroute $block {} [list $chosen]
  balance_parasitics 1
}
utl::info FLW 983 [format "Record memory clock: %.3f ns before, %.3f ns now, on %s; its read registers at %.3f ns" \
  $before [get_property [get_pins u_record/u_mem/u_macro/A_CLK] arrival_max_rise] [$chosen getName] $target]
unset_case_analysis [get_ports test_mode]
