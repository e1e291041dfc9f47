# DATABASE OF A PATCHED LEVEL
# The flow's final stage reads a database, so the patched DEF is read with
# the libraries' LEFs and written as one.
foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
write_db $::env(METAL_ECO_ODB)
