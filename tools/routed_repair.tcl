# REPAIR ON EXTRACTED WIRES
# Hold at the fast corner moves once the clock wires are extracted. The router's
# own repair extracts, mends the last misses and routes the changed nets again,
# in as many rounds as it needs.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args "-ext_model_file $::env(ROUTED_RC_RULES)"
