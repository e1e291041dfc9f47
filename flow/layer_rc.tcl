# Fitted to sign-off's extraction of the routed top of run M5 (Metal resistance
# by layer, clock-net capacitance by layer, whole-net values for set_wire_rc),
# with sign-off's corner factors on capacitance: 1.12 slow, 0.88 fast.

# CUTS
# Without -corner these also go into the layout's technology, which the
# extraction reads, so they must be the technology LEF's own values.
set_layer_rc -via Via1 -resistance 2.0e-2
set_layer_rc -via Via2 -resistance 2.0e-2
set_layer_rc -via Via3 -resistance 2.0e-2
set_layer_rc -via Via4 -resistance 2.0e-2
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3

# SLOW CORNER
set_layer_rc -corner slow -layer Metal1 -resistance 6.86e-4 -capacitance 1.13e-4
set_layer_rc -corner slow -layer Metal2 -resistance 4.40e-4 -capacitance 1.38e-4
set_layer_rc -corner slow -layer Metal3 -resistance 4.40e-4 -capacitance 1.64e-4
set_layer_rc -corner slow -layer Metal4 -resistance 4.40e-4 -capacitance 1.48e-4
set_layer_rc -corner slow -layer Metal5 -resistance 4.40e-4 -capacitance 1.33e-4
set_wire_rc -corner slow -signal -resistance 1.81e-3 -capacitance 1.98e-4
set_wire_rc -corner slow -clock -resistance 3.80e-3 -capacitance 1.56e-4

# FAST CORNER
set_layer_rc -corner fast -layer Metal1 -resistance 6.86e-4 -capacitance 0.89e-4
set_layer_rc -corner fast -layer Metal2 -resistance 4.40e-4 -capacitance 1.08e-4
set_layer_rc -corner fast -layer Metal3 -resistance 4.40e-4 -capacitance 1.29e-4
set_layer_rc -corner fast -layer Metal4 -resistance 4.40e-4 -capacitance 1.16e-4
set_layer_rc -corner fast -layer Metal5 -resistance 4.40e-4 -capacitance 1.05e-4
set_wire_rc -corner fast -signal -resistance 1.81e-3 -capacitance 1.56e-4
set_wire_rc -corner fast -clock -resistance 3.80e-3 -capacitance 1.22e-4
