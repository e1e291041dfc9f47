source [file join [file dirname [info script]] .. environment.sdc]

# MODE
# Functional mode: the scan flops take their functional data and the lane
# clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]

# SCAN PORTS
# Scan ports keep their shift budget in both modes.
set_input_delay {*}$vclk_at -max [expr {$sclk_period / 2}] [get_ports scan_in*]
set_input_delay {*}$vclk_at -min [lindex $lane_in 0] [get_ports scan_in*]
set_output_delay {*}$vclk_at -max [expr {$sclk_period / 2}] [get_ports scan_out*]
set_output_delay {*}$vclk_at -min [lindex $lane_out 0] [get_ports scan_out*]
# The chains carry no functional data, and shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
