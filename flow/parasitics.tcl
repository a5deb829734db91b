# =============================================================================
# parasitics.tcl : wire resistance and capacitance for estimates
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate of 51 ohm/um matches no layer. The tree is
# routed on M5 and above, so clock wires take the M5 values.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
