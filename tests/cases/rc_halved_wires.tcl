# Deliberate test fault: wire capacitance of every routing layer at half the fitted value
set_layer_rc -layer Metal1    -resistance 6.875e-04 -capacitance 6.0e-05
set_layer_rc -layer Metal2    -resistance 4.40e-04  -capacitance 6.3e-05
set_layer_rc -layer Metal3    -resistance 4.40e-04  -capacitance 6.5e-05
set_layer_rc -layer Metal4    -resistance 4.40e-04  -capacitance 6.1e-05
set_layer_rc -layer Metal5    -resistance 4.40e-04  -capacitance 6.3e-05
set_layer_rc -layer TopMetal1 -resistance 1.10e-05  -capacitance 6.8e-05
set_layer_rc -layer TopMetal2 -resistance 5.50e-06  -capacitance 4.7e-05
set_wire_rc -signal -h_resistance 4.40e-04 -h_capacitance 6.4e-05 -v_resistance 4.40e-04 -v_capacitance 6.2e-05
set_wire_rc -clock  -h_resistance 4.40e-04 -h_capacitance 6.4e-05 -v_resistance 4.40e-04 -v_capacitance 6.2e-05
