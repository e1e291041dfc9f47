source [file join [file dirname [info script]] .. environment.sdc]

# MODE
# Shift mode: the clock muxes pass sclk to every flop, and the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_vclk_n rst_aclk_n rst_mclk_n}]

source [file join [file dirname [info script]] scan.sdc]

# FORWARDED CLOCK
create_generated_clock -name aclk_out -source [get_ports sclk] -master_clock sclk -divide_by 1 [get_ports aclk_out]
