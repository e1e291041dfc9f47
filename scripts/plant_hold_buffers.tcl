read_db $::env(PLANT_ODB_IN)
set block [ord::get_db_block]

set pattern "^(?:$::env(PLANT_NAME))\$"
set holds {}
foreach inst [$block getInsts] {
  if { [regexp -- $pattern [$inst getName]] } {
    dict set holds [$inst getName] $inst
  }
}
if { $holds == {} } {
  puts "PLANT-ERROR: no cell named like $::env(PLANT_NAME)"
  exit 1
}

proc signal_pin { inst direction } {
  foreach pin [$inst getITerms] {
    if { [$pin getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction == "input" && [$pin isInputSignal]) || ($direction == "output" && [$pin isOutputSignal]) } {
      return $pin
    }
  }
  return NULL
}

switch $::env(PLANT_MODE) {
  remove {
    # ONE HOLD BUFFER TAKEN OUT
    # The first by name whose output drives cell pins alone, with its loads
    # moved to its input net, as a setup repair removes a buffer. The routes
    # are left as they are, because only the cells are read.
    set planted ""
    foreach name [lsort -dictionary [dict keys $holds]] {
      set inst [dict get $holds $name]
      set input [signal_pin $inst input]
      set output [signal_pin $inst output]
      if { $input == "NULL" || $output == "NULL" || [$input getNet] == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set source [$input getNet]
      set target [$output getNet]
      if { [llength [$target getBTerms]] > 0 || [llength [$target getITerms]] < 2 } {
        continue
      }
      foreach load [$target getITerms] {
        if { $load != $output } {
          $load disconnect
          $load connect $source
        }
      }
      set planted [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $target
      break
    }
    if { $planted == "" } {
      puts "PLANT-ERROR: no hold buffer drives cell pins alone"
      exit 1
    }
    puts "planted: $planted removed, its loads moved to [$source getName]"
  }
  resize {
    # EVERY HOLD BUFFER GIVEN ANOTHER MASTER
    set master [[ord::get_db] findMaster $::env(PLANT_MASTER)]
    dict for {name inst} $holds {
      $inst swapMaster $master
    }
    puts "planted: [dict size $holds] cells given $::env(PLANT_MASTER)"
  }
  default {
    puts "PLANT-ERROR: no mode $::env(PLANT_MODE)"
    exit 1
  }
}

write_db $::env(PLANT_ODB_OUT)
write_def $::env(PLANT_DEF_OUT)
