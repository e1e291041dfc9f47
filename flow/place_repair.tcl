# SETUP REPAIR AFTER PLACEMENT
# Hold is left to the clock tree stage, where clock arrivals are known.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
