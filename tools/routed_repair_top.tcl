# REPAIR ON EXTRACTED WIRES
# The repair aims at sign-off's reading of late data, without the crosstalk
# pushes that no limit asks for, and the aim is dropped again afterwards.
set_signoff_aim -share 1.04 -coupling 1
repair_routed_timing -setup_margin 0.25 -hold_margin 0.06 -all_gains \
  -design_args [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
set_signoff_aim -off
