foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

puts "CHECK constraints"
# Two clocks on one clock port (vclk and sclk) are intended, so the multiple
# clock check is left out.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_input_delay -no_output_delay

puts "CHECK placement"
check_placement -verbose

puts "CHECK macros"
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    puts "ILLEGAL MACRO $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    puts "ILLEGAL MACRO $name lies outside the die"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    puts "ILLEGAL MACRO $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "ILLEGAL MACRO $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
  puts "macro $name [[$inst getMaster] getName] [$inst getOrient]"
}

puts "CHECK supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      puts "UNCONNECTED SUPPLY [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net} message] } {
    puts "UNCONNECTED SUPPLY NET $net: $message"
  }
}
puts "CHECK done"
