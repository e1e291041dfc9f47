# Each corner gets a session of its own, because with several loaded every
# view takes the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME)_$corner $::env(VIEW_DIR)/$::env(VIEW_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
}
