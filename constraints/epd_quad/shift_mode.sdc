source [file join [file dirname [info script]] .. environment.sdc]

# MODE
# Shift mode: every flop and clock gate passes sclk, and the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] scan.sdc]
