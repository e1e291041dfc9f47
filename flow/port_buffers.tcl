# PORT BUFFERS
# Global placement leaves a few input ports wired straight to a register, and
# sign-off wants a buffer between every switching port and the logic, so each
# bare input gets one beside its pin. An input whose nearest load lies more
# than 40 um from its pin gets one too: a long wire at the pin loads the
# chip's driver with its full capacitance and resistance, which a timing model
# of the level, written with a lumped pin capacitance, cannot follow. The core
# starts up to 22.68 um inside the die edge, so 40 um leaves a few rows.
# Repairs may not remove or resize these buffers. Clock ports feed the test
# multiplexers and are left alone.
set block [ord::get_db_block]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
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
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set nearest {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match sg13g2_antenna* $master] } {
      continue
    }
    lappend loads $iterm
    if { ![string match sg13g2_buf_* $master] } {
      set bare 1
    }
    set load_box [$iterm getBBox]
    set distance [expr {abs([$load_box xCenter] - [$pin_box xCenter]) + abs([$load_box yCenter] - [$pin_box yCenter])}]
    if { $nearest == {} || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $loads == {} || (!$bare && $nearest <= $reach) } {
    continue
  }
  set name "port_buffer_$port_buffers"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${name}_out"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setDoNotTouch 1
  incr port_buffers
}
utl::info FLW 971 "Port buffers: $port_buffers inputs buffered beside their pins"
if { $port_buffers } {
  global_connect
  detailed_placement
}
