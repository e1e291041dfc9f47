source [file join [file dirname [info script]] .. environment.sdc]
source [file join [file dirname [info script]] functional.sdc]
source [file join [file dirname [info script]] scan.sdc]

# FORWARDED CLOCK IN SHIFT
# With test_mode free, aclk_out also carries sclk, so it gets a second forwarded clock here.
create_generated_clock -name aclk_out_scan -add -source [get_ports sclk] -master_clock sclk -divide_by 1 \
  [get_ports aclk_out]

# CLOCK MODES
# test_mode stays free here so that the tree and the repair see both clock
# sets. The clock muxes pass exactly one set at a time.
set_clock_groups -logically_exclusive -group {vclk aclk aclk_out mclk} -group {sclk aclk_out_scan}
