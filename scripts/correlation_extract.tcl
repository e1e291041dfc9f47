foreach name {EXTRACT_ODB EXTRACT_RULES EXTRACT_CUTS EXTRACT_SPEF} {
  if { ![info exists env($name)] || $env($name) eq "" } {
    puts stderr "correlation_extract: ERROR: $name is not set"
    exit 1
  }
}

read_db $env(EXTRACT_ODB)

# The layout carries the via resistance that the platform's estimate values
# wrote into it, so the cuts get the technology's values back first.
foreach {layer ohms} $env(EXTRACT_CUTS) {
  set cut [[ord::get_db_tech] findLayer $layer]
  if { $cut eq "NULL" } {
    puts stderr "correlation_extract: ERROR: no layer $layer"
    exit 1
  }
  puts "$layer: [$cut getResistance] ohm in the layout, $ohms ohm from the technology"
  $cut setResistance $ohms
}
extract_parasitics -ext_model_file $env(EXTRACT_RULES)
write_spef $env(EXTRACT_SPEF)
