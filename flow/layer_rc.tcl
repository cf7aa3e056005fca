# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero and drop analysis of the top mesh stops there
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5, where the tree is routed, in place of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
