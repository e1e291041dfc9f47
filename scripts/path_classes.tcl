foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
read_sdc $::env(CLASS_SDC)
source $::env(CLASS_LAYER_RC)
if { [info exists ::env(CLASS_SPEF)] } {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

proc worst { name args } {
  if { [catch {find_timing_paths -path_delay max -group_path_count 1 {*}$args} paths] } {
    puts "CLASS $name none: $paths"
    return
  }
  set best ""
  foreach path $paths {
    if { $best == "" || [get_property $path slack] < [get_property $best slack] } {
      set best $path
    }
  }
  if { $best == "" } {
    puts "CLASS $name none"
    return
  }
  puts [format "CLASS %s %.3f %s <- %s" $name [get_property $best slack] \
    [get_full_name [get_property $best endpoint]] [get_full_name [get_property $best startpoint]]]
}

# CLASSES BY LEVEL
if { $::env(CLASS_LEVEL) == "epd_quad" } {
  set memories [get_cells u_mem*/u_macro]
  worst memory_read -from $memories
  worst loop_stage_b -to [get_pins {u_lane*/last_code*/D u_lane*/history1*/D}]
  worst loop_stage_a -to [get_pins u_lane*/stage8_*/D]
  worst lane_inputs -from [get_ports {in_valid* in_code* in_level* in_tset*}]
  worst lane_outputs -to [get_ports {out_valid* out_code* out_level*}]
  worst control_inputs -from [get_ports {lane_en* meas_en meas_lane*}]
  worst tap_port -from [get_ports {tap_req tap_we tap_lane* tap_addr* tap_wdata*}]
  worst read_outputs -to [get_ports {tap_rdata* tap_ack hist_valid hist_data*}]
  worst resets -from [get_ports {rst_n srst_n}]
  worst internal -from [all_registers] -to [all_registers -data_pins]
} else {
  set partitions [get_cells u_quad*]
  worst pattern_into_partitions -to [get_pins u_quad*/in_*]
  worst control_into_partitions -to [get_pins {u_quad*/lane_en* u_quad*/meas_*}]
  worst tap_port_into_partitions -to [get_pins {u_quad*/tap_req u_quad*/tap_we u_quad*/tap_lane* u_quad*/tap_addr* u_quad*/tap_wdata*}]
  worst from_partitions -from $partitions
  worst edge_outputs -to [get_ports edge_*]
  worst pattern_inputs -from [get_ports pat_*]
  worst lms_engine -to [get_pins u_lms/*/D]
  worst record_memory_read -from [get_cells u_record/u_mem/u_macro]
  worst vclk_to_aclk -from [get_clocks vclk] -to [get_clocks aclk]
  worst aclk_to_vclk -from [get_clocks aclk] -to [get_clocks vclk]
  worst axi -from [get_ports s_axi_*]
  worst resets -from [get_ports {rst_vclk_n rst_aclk_n rst_mclk_n}]
  worst reset_trees -from [get_cells {u_crg/u_vclk_reset/* u_crg/u_aclk_reset/* u_crg/u_mclk_reset/*}]
  worst capture -from [get_clocks mclk]
}
