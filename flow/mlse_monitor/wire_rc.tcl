source $::env(PLATFORM_DIR)/setRC.tcl

# Wire values fitted by least squares to the extraction of the routed top D4
# (26,103 signal and 831 clock nets, wire length by layer against the SPEF's
# net totals). Signal wires read 8% more capacitance than the platform gives.
# The platform's clock value stands for M5 alone, but the top's clock nets
# run on M3 to M7 and read 1.7 times its resistance, vias included.
set_layer_rc -layer M2 -resistance 2.971E-02 -capacitance 1.856E-01
set_layer_rc -layer M3 -resistance 3.129E-02 -capacitance 1.685E-01
set_layer_rc -layer M4 -resistance 1.803E-02 -capacitance 2.048E-01
set_layer_rc -layer M5 -resistance 1.899E-02 -capacitance 2.034E-01
set_layer_rc -layer M6 -resistance 1.187E-02 -capacitance 1.886E-01
set_layer_rc -layer M7 -resistance 1.251E-02 -capacitance 1.751E-01
set_wire_rc -signal -resistance 3.33E-02 -capacitance 1.86E-01
set_wire_rc -clock -resistance 3.29E-02 -capacitance 1.68E-01
