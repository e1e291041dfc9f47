# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# UNCERTAINTY
# Setup uncertainty is 3% of each clock's period, written to the picosecond.
proc setup_uncertainty {period} {
  format %.3f [expr {0.03 * $period}]
}
set hold_uncertainty 0.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
