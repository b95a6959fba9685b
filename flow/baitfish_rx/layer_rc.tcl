# Fitted by scripts/rc_correlation.py to the sign-off extraction of the routed chip.

# SLOW CORNER
set_layer_rc -corner slow -layer Metal2 -resistance 4.34461E-04 -capacitance 1.61255E-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.40142E-04 -capacitance 2.00710E-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.36872E-04 -capacitance 1.83172E-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.39995E-04 -capacitance 2.30642E-04
set_layer_rc -corner slow -via Via1 -resistance 2.00886E-02
set_layer_rc -corner slow -via Via2 -resistance 2.00920E-02
set_layer_rc -corner slow -via Via3 -resistance 2.00661E-02
set_layer_rc -corner slow -via Via4 -resistance 2.01484E-02
set_wire_rc -corner slow -signal -resistance 4.38179E-04 -capacitance 1.94517E-04
set_wire_rc -corner slow -clock -resistance 4.37851E-04 -capacitance 1.88709E-04

# FAST CORNER
set_layer_rc -corner fast -layer Metal2 -resistance 4.34461E-04 -capacitance 1.26700E-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.40142E-04 -capacitance 1.57701E-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.36872E-04 -capacitance 1.43921E-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.39995E-04 -capacitance 1.81219E-04
set_layer_rc -corner fast -via Via1 -resistance 2.00886E-02
set_layer_rc -corner fast -via Via2 -resistance 2.00920E-02
set_layer_rc -corner fast -via Via3 -resistance 2.00661E-02
set_layer_rc -corner fast -via Via4 -resistance 2.01484E-02
set_wire_rc -corner fast -signal -resistance 4.38179E-04 -capacitance 1.52835E-04
set_wire_rc -corner fast -clock -resistance 4.37851E-04 -capacitance 1.48271E-04
