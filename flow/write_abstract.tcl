# Partition views for the top: the LEF once, and the Liberty of one corner per
# session, because with several corners loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# The SDC is read without its set_driving_cell lines, which would count the
# clock port's driver into every arc of the view.
read_sdc $::env(ABSTRACT_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name epd_quad_$corner $::env(ABSTRACT_DIR)/epd_quad_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/epd_quad.lef
}
