# REPAIR OF AN ECO'S NEW CELLS
# The router's repairs also move cells for shorter wires and off sagging rails,
# and change the clock tree for a near miss. None of that may touch a cell of
# the start database, so all three are off here.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves \
  -skip_placing_again
