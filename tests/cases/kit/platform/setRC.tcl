# made-up values in the platform's format
set_layer_rc -layer M1 -resistance 5.0E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.0E-02 -capacitance 2.00000E-01
set_layer_rc -layer M3 -resistance 3.0E-02 -capacitance 1.50000E-01
set_layer_rc -layer M4 -resistance 2.0E-02 -capacitance 1.80000E-01
set_layer_rc -layer M5 -resistance 2.0E-02 -capacitance 1.70000E-01
set_layer_rc -layer M6 -resistance 1.0E-02 -capacitance 1.60000E-01
set_layer_rc -layer M7 -resistance 1.0E-02 -capacitance 1.50000E-01
set_wire_rc -signal -resistance 3.0E-02 -capacitance 1.75000E-01
set_wire_rc -clock -resistance 5.0E-02 -capacitance 1.45000E-01

set_layer_rc -via V1 -resistance 1.5E-02
set_layer_rc -via V2 -resistance 1.5E-02
