# =============================================================================
# parasitics_routing.tcl : layer figures of the global-route estimate
# =============================================================================

# Fitted to the sign-off's extraction of release 1.3's base (record hold-2),
# in kilo-ohm and fF per um and kilo-ohm per cut. They are set from global
# routing on, so that placement and the clock tree, which the platform's
# figures gave, stay those of release 1.3.
set_layer_rc -layer M2 -resistance 2.97E-02 -capacitance 1.80E-01
set_layer_rc -layer M3 -resistance 3.13E-02 -capacitance 1.69E-01
set_layer_rc -layer M4 -resistance 1.80E-02 -capacitance 1.62E-01
set_layer_rc -layer M5 -resistance 1.90E-02 -capacitance 1.79E-01
set_layer_rc -layer M6 -resistance 1.19E-02 -capacitance 1.42E-01
set_layer_rc -layer M7 -resistance 1.25E-02 -capacitance 1.81E-01
set_layer_rc -via V1 -resistance 1.76E-02
set_layer_rc -via V2 -resistance 1.78E-02
set_layer_rc -via V3 -resistance 1.77E-02
set_layer_rc -via V4 -resistance 1.22E-02
set_layer_rc -via V5 -resistance 1.22E-02
set_layer_rc -via V6 -resistance 8.60E-03
