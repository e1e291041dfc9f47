# PORT BUDGET REFERENCES
# The constraints count port budgets from the mean clock arrival at each
# clock's registers, which the sign-off helper resolves to one register's
# clock pin once the tree is built. Here that pin is found for every clock
# with registers, on the routed level at one corner in one mode.
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)

set found [open $::env(ARRIVAL_FILE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { [$clock is_virtual] || ![llength [all_registers -clock $name]] } {
    continue
  }
  set options [at_mean_arrival $name]
  set at [lsearch -exact $options -reference_pin]
  if { $at < 0 } {
    puts "ARRIVAL-ERROR: no register pin stands for the mean arrival of $name: $options"
    exit 1
  }
  puts $found [list $::env(ARRIVAL_CORNER) $name [get_full_name [lindex $options [expr {$at + 1}]]]]
}
close $found
