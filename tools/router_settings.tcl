# ROUTER SETTINGS KEPT IN THE DATABASE
# The router buffers reset nets, block inputs and wires over blocks against
# crosstalk, which no limit of the block asks for. At the top the vclk reset to
# the far partition took about 40 such buffers and missed setup by 0.23 ns.
set_signoff_parts -noise_cures 0
