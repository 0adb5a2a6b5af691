# Wire values after the design is linked

source $::env(PLATFORM_DIR)/setRC.tcl

# The upper straps carry power only, and the grid analysis needs a resistance on them
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
