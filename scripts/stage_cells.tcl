read_db $::env(STAGE_CELLS_ODB)

set pattern "^(?:$::env(STAGE_CELLS_NAME))\$"
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp -- $pattern [$inst getName]] } {
    lappend cells "[$inst getName] [[$inst getMaster] getName]"
  }
}

# Written under another name first, so that a session that stops leaves no list
set out [open $::env(STAGE_CELLS_OUT).tmp w]
puts $out "# Cells of $::env(STAGE_CELLS_ODB) named like $::env(STAGE_CELLS_NAME), listed by scripts/stage_cells.tcl"
foreach cell [lsort $cells] {
  puts $out $cell
}
puts $out "# end of [llength $cells] cells"
close $out
file rename -force $::env(STAGE_CELLS_OUT).tmp $::env(STAGE_CELLS_OUT)
puts "STAGE-CELLS: [llength $cells]"
