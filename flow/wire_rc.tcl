# WIRE ESTIMATES
# Fitted by scripts/fit_wire_rc.py to the extracted wires of a routed layout at the slow corner
# (runs/parasitics.rst): resistance in kilohms and capacitance in picofarads per micron, vias in
# kilohms. The platform's own figures take a via as 2 ohms where the LEF and the sign-off take 20.
set_layer_rc -layer Metal1 -resistance 8.4E-04 -capacitance 1.8E-04
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.77E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 2.17E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.77E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 1.84E-04
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02

# Before routing, a micron of wire carries its share of vias.
set_wire_rc -signal -resistance 2.63E-03 -capacitance 1.91E-04
set_wire_rc -clock -resistance 2.86E-03 -capacitance 1.42E-04
