proc flat_fail {message} {
  puts "FLAT-ERROR: $message"
  exit 1
}

proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  flat_fail "$name is not set"
}

proc flat_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    flat_fail "cannot read $path"
  }
  return $path
}

# LIBRARIES
set flat_libs [flat_setting FLAT_LIBS]
foreach lib $flat_libs {
  if {[catch {read_liberty [flat_file $lib]} message]} {
    flat_fail "read_liberty $lib: $message"
  }
}

# NETLISTS
# The partition netlist defines the module that the top instantiates, so the
# partition's timing view must not be among the libraries. With
# FLAT_PARTITION_VIEWS the top is read alone and the partitions through that
# view, as sign-off reads them.
set flat_top [flat_setting FLAT_TOP]
set flat_partitions [flat_setting FLAT_PARTITIONS]
set flat_views [flat_setting FLAT_PARTITION_VIEWS none]
set flat_netlists [list [flat_setting FLAT_TOP_NETLIST]]
if {$flat_views eq "none"} {
  lappend flat_netlists [flat_setting FLAT_PARTITION_NETLIST]
} else {
  foreach lib $flat_views {
    if {[catch {read_liberty [flat_file $lib]} message]} {
      flat_fail "read_liberty $lib: $message"
    }
  }
}
foreach netlist $flat_netlists {
  if {[catch {read_verilog [flat_file $netlist]} message]} {
    flat_fail "read_verilog $netlist: $message"
  }
}
if {[catch {with_output_to_variable link_messages { link_design $flat_top }} message]} {
  flat_fail "link_design $flat_top: $message"
}
puts $link_messages
# A cell that no library or netlist defines becomes an empty box, and its paths vanish.
if {[regexp {STA-0198|ERROR} $link_messages]} {
  flat_fail "the design did not link completely"
}
foreach instance $flat_partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    flat_fail "no partition instance $instance in $flat_top"
  }
  if {$flat_views eq "none" && ![get_property $cell is_hierarchical]} {
    flat_fail "$instance is not linked to the partition netlist"
  }
  if {$flat_views ne "none" && [get_property $cell is_hierarchical]} {
    flat_fail "$instance is not linked to the partition's timing view"
  }
}

# PARASITICS
# Without both SPEF files the wires have no delay: that is the placed stage,
# before extraction, and the report says so. A partition read through its
# view takes no SPEF, because the view holds its wires.
set flat_top_spef [flat_setting FLAT_TOP_SPEF none]
set flat_partition_spef [flat_setting FLAT_PARTITION_SPEF none]
set flat_spef_instances $flat_partitions
if {$flat_views ne "none"} {
  set flat_spef_instances {}
} elseif {($flat_top_spef eq "none") != ($flat_partition_spef eq "none")} {
  flat_fail "FLAT_TOP_SPEF and FLAT_PARTITION_SPEF go together"
}
set flat_parasitics none
if {$flat_top_spef ne "none"} {
  if {[catch {read_spef [flat_file $flat_top_spef]} message]} {
    flat_fail "read_spef $flat_top_spef: $message"
  }
  foreach instance $flat_spef_instances {
    if {[catch {read_spef -path $instance [flat_file $flat_partition_spef]} message]} {
      flat_fail "read_spef -path $instance $flat_partition_spef: $message"
    }
  }
  set flat_parasitics spef
}

# CONSTRAINTS
if {[flat_setting FLAT_PROPAGATED 0]} {
  set ::clock_tree_built 1
}
# Constraints whose port budgets count from registers found beforehand name
# them by corner.
set ::sdc_corner [flat_setting FLAT_CORNER]
if {[catch {with_output_to_variable sdc_messages { read_sdc [flat_file [flat_setting FLAT_SDC]] }} message]} {
  flat_fail "read_sdc: $message"
}
# A constraint that matches nothing would leave its paths timed wrongly.
# With the partitions by their views, the timer warns that the partition pins
# held constant (scan_en, test_mode, unused tap_wdata bits) may switch gates
# inside a view together. That only touches paths inside the partitions, which
# such a session does not time, so the warning is let through there.
if {$flat_views ne "none"} {
  regsub -all -line {^\[WARNING STA-3793\] tied pins may make gates within a model switch as one.*$} \
    $sdc_messages "" sdc_messages
}
if {[regexp {WARNING|ERROR} $sdc_messages]} {
  puts $sdc_messages
  flat_fail "the constraints did not apply cleanly"
}

# ANNOTATION
# Every net that carries a signal must have parasitics once they are read.
# Tie cells and drivers of nets without loads are left out, because the
# extractor may skip their nets and nothing times them.
proc flat_switching_driver {name} {
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      flat_fail "unannotated driver $name is neither a port nor a pin"
    }
    set cell [get_cells -of_objects $driver]
    if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
      return 0
    }
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}

if {$flat_parasitics eq "spef"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    flat_fail "no annotation summary:\n$annotation"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[flat_switching_driver $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    flat_fail "[llength $missing] switching drivers have no parasitics, such as [lrange $missing 0 4]"
  }
}
set flat_partitions_read [expr {$flat_views eq "none" ? "partitions" : "partitions by their views"}]
puts "FLAT: $flat_top with [llength $flat_partitions] $flat_partitions_read, parasitics $flat_parasitics,\
  propagated clocks [flat_setting FLAT_PROPAGATED 0]"
