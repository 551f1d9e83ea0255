source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the power layers no resistance, which stops the flow's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock trees are routed on M5, not at the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
