# Layer and via RC fitted to the sign-off's extraction of run G13j (scripts/rc_fit.py)

# Slow corner, also the default for sessions without corners
set_layer_rc -layer Metal2 -resistance 4.3784e-04 -capacitance 1.8198e-04
set_layer_rc -layer Metal3 -resistance 4.4021e-04 -capacitance 1.9164e-04
set_layer_rc -layer Metal4 -resistance 4.3504e-04 -capacitance 2.0055e-04
set_layer_rc -layer Metal5 -resistance 4.3934e-04 -capacitance 1.9818e-04
set_wire_rc -signal -resistance 8.2328e-04 -capacitance 2.1603e-04
set_wire_rc -clock -resistance 9.1803e-04 -capacitance 1.9214e-04

# Vias; the top vias carry no signal route, so they take the sign-off's cut values
set_layer_rc -via Via1 -resistance 2.0083e-02
set_layer_rc -via Via2 -resistance 2.0081e-02
set_layer_rc -via Via3 -resistance 2.0080e-02
set_layer_rc -via Via4 -resistance 2.0190e-02
set_layer_rc -via TopVia1 -resistance 4.0000e-03
set_layer_rc -via TopVia2 -resistance 2.2000e-03

# The fast corner's extraction has 0.786 times the slow corner's capacitance
if {[sta::find_scene fast] ne "NULL"} {
  set_layer_rc -corner fast -layer Metal2 -resistance 4.3784e-04 -capacitance 1.4299e-04
  set_layer_rc -corner fast -layer Metal3 -resistance 4.4021e-04 -capacitance 1.5057e-04
  set_layer_rc -corner fast -layer Metal4 -resistance 4.3504e-04 -capacitance 1.5757e-04
  set_layer_rc -corner fast -layer Metal5 -resistance 4.3934e-04 -capacitance 1.5571e-04
  set_wire_rc -corner fast -signal -resistance 8.2328e-04 -capacitance 1.6974e-04
  set_wire_rc -corner fast -clock -resistance 9.1803e-04 -capacitance 1.5097e-04
}
