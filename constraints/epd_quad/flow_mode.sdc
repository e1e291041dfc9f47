source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] functional.sdc]
source [file join [file dirname [info script]] scan.sdc]

# CLOCK MODES
# test_mode and scan_en stay free here so that the tree and the repair see
# both clocks. vclk and sclk arrive on the same port, one at a time.
set_clock_groups -physically_exclusive -group {vclk} -group {sclk}
