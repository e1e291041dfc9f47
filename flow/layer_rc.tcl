# Fitted to sign-off's extraction of the routed top of run M5 (Metal resistance
# by layer, clock-net capacitance by layer, whole-net values for set_wire_rc),
# with sign-off's corner factors on capacitance: 1.12 slow, 1 typical, 0.88
# fast (record C1). The platform's values read the top's vclk tree 0.14 ns slower than its
# extraction and wrote 2 ohm cuts into the layout.

# CUTS
# Without -corner these also go into the layout's technology, which the
# extraction reads, so they must be the technology LEF's own values.
set_layer_rc -via Via1 -resistance 2.0e-2
set_layer_rc -via Via2 -resistance 2.0e-2
set_layer_rc -via Via3 -resistance 2.0e-2
set_layer_rc -via Via4 -resistance 2.0e-2
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3

# WIRES BY CORNER
# A session with one unnamed corner takes the values of LAYER_RC_CORNER, or
# the slow corner's.
set layer_rc_values {
  slow {
    layers {Metal1 {6.86e-4 1.13e-4} Metal2 {4.40e-4 1.38e-4} Metal3 {4.40e-4 1.64e-4}
            Metal4 {4.40e-4 1.48e-4} Metal5 {4.40e-4 1.33e-4}}
    signal {1.81e-3 1.98e-4}
    clock {3.80e-3 1.56e-4}
  }
  typ {
    layers {Metal1 {6.86e-4 1.01e-4} Metal2 {4.40e-4 1.23e-4} Metal3 {4.40e-4 1.46e-4}
            Metal4 {4.40e-4 1.32e-4} Metal5 {4.40e-4 1.19e-4}}
    signal {1.81e-3 1.77e-4}
    clock {3.80e-3 1.39e-4}
  }
  fast {
    layers {Metal1 {6.86e-4 0.89e-4} Metal2 {4.40e-4 1.08e-4} Metal3 {4.40e-4 1.29e-4}
            Metal4 {4.40e-4 1.16e-4} Metal5 {4.40e-4 1.05e-4}}
    signal {1.81e-3 1.56e-4}
    clock {3.80e-3 1.22e-4}
  }
}

foreach layer_rc_corner [lmap layer_rc_scene [sta::corners] { $layer_rc_scene name }] {
  set layer_rc_source $layer_rc_corner
  if { $layer_rc_corner == "default" } {
    set layer_rc_source slow
    if { [info exists ::env(LAYER_RC_CORNER)] } {
      set layer_rc_source $::env(LAYER_RC_CORNER)
    }
  }
  if { ![dict exists $layer_rc_values $layer_rc_source] } {
    error "layer_rc.tcl: no wire values for corner $layer_rc_source"
  }
  set layer_rc_set [dict get $layer_rc_values $layer_rc_source]
  dict for {layer_rc_layer layer_rc_pair} [dict get $layer_rc_set layers] {
    set_layer_rc -corner $layer_rc_corner -layer $layer_rc_layer -resistance [lindex $layer_rc_pair 0] \
      -capacitance [lindex $layer_rc_pair 1]
  }
  foreach layer_rc_kind {signal clock} {
    set_wire_rc -corner $layer_rc_corner -$layer_rc_kind -resistance [lindex [dict get $layer_rc_set $layer_rc_kind] 0] \
      -capacitance [lindex [dict get $layer_rc_set $layer_rc_kind] 1]
  }
}
