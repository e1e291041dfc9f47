read_db $::env(PLANT_ODB_IN)
set block [ord::get_db_block]

# DISCONNECT ONE CELL'S POWER PIN
set planted ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set pin [$inst findITerm VDD]
  if { $pin != "NULL" && [$pin getNet] != "NULL" } {
    $pin disconnect
    set planted [$inst getName]
    break
  }
}
if { $planted == "" } {
  puts "PLANT-ERROR: no standard cell with a connected VDD pin"
  exit 1
}
puts "planted: $planted/VDD disconnected"
write_db $::env(PLANT_ODB_OUT)
