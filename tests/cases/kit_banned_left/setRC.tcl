set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.6E-02 -capacitance 0.198
set_layer_rc -layer M6 -resistance 1.2E-02 -capacitance 1.7E-01
set_wire_rc -signal -resistance 3.2E-02 -capacitance 1.7E-01
set_layer_rc -via V1 -resistance 1.7E-02
