# REPAIR ON EXTRACTED WIRES
repair_routed_timing -hold_margin 0.06 -all_gains \
  -design_args [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)] \
  -extract_args [list -ext_model_file $::env(ROUTED_RC_RULES)]
