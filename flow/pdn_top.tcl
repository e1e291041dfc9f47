# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_record.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {u_record.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {u_record.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 straps up and TopMetal2 straps across. The TopMetal2
# straps are the top's supply pins and run over the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 straps are their supply pins; the top's TopMetal2 joins them.
define_pdn_grid -name partition -macro -cells {epd_quad} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# RECORD MEMORY
# Metal5 stripes cross the memory's upright Metal4 supply pins and meet the
# TopMetal1 straps above.
define_pdn_grid -name record_memory -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -halo $::env(RECORD_GRID_HALO)
add_pdn_stripe -grid record_memory -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid record_memory -layers {Metal4 Metal5}
add_pdn_connect -grid record_memory -layers {Metal5 TopMetal1}
