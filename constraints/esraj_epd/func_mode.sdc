source [file join [file dirname [info script]] .. environment.sdc]

# MODE
# Functional mode: the clock muxes pass vclk, aclk and mclk, and the scan
# flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]

# SCAN PORTS
# Scan ports keep their shift budget in both modes.
set_input_delay {*}$vclk_at -max [expr {$sclk_period / 2}] [get_ports scan_in*]
set_input_delay {*}$vclk_at -min 0.0 [get_ports scan_in*]
set_output_delay {*}$vclk_at -max [expr {$sclk_period / 2}] [get_ports scan_out*]
set_output_delay {*}$vclk_at -min 0.0 [get_ports scan_out*]
# The chains carry no functional data, and shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
# In the partitions' netlist each scan input reaches, through delay cells
# alone, only the scan data pin of its chain's first flop, which scan_en holds
# off here. The partitions' timing views carry no such condition, so the path
# from the lockup latch ahead of each partition is cut like the scan ports.
# Proof: the partition's RTL reads no scan input, and the equivalence proof of
# its scan-stitched netlist against that RTL with scan_en at 0 (CI, on the
# placed netlist; sign-off's equiv check, on the routed one) shows that no
# flop's next state and no output but scan_out depends on scan_in here.
set_false_path -through [get_pins u_quad*/scan_in*]
