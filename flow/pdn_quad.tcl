# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_mem.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {u_mem.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {u_mem.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, TopMetal1 straps across the whole partition.
# The straps are the partition's supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# TAP MEMORY GRID
# Standing on end, the memories' Metal4 supply bands run east to west, so the
# TopMetal1 straps above cross them and join them through Metal5.
define_pdn_grid -name tap_memory -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tap_memory -layers {Metal4 TopMetal1}
