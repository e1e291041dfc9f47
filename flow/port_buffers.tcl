# PORT BUFFERS
# Global placement leaves a few input ports wired straight to a register, and
# sign-off wants a buffer between every switching port and the logic, so each
# bare input gets one beside its pin. Clock ports feed the test multiplexers
# and are left alone.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"
       || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match sg13g2_antenna* $master] } {
      continue
    }
    lappend loads $iterm
    if { ![string match sg13g2_buf_* $master] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set name "port_buffer_$port_buffers"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${name}_out"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  incr port_buffers
}
utl::info FLW 971 "Port buffers: $port_buffers bare inputs buffered"
if { $port_buffers } {
  global_connect
  detailed_placement
}
