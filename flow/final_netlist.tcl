# FINAL NETLIST
# The flow's own netlist leaves out every physical-only cell, the antenna
# diodes too, whose pins the extracted parasitics name; timed flat, the nets
# into the partitions then lose their parasitics. Only fill cells are left out
# here.
read_db $::env(NETLIST_ODB)
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match sg13g2_fill_* [$master getName]] } {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(NETLIST_FILE)
