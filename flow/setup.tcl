# Session set-up

# Load the kit's layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The kit's clock wire estimate (51 ohm/um) is for the lower layers, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Give M8 and M9 a resistance
# The kit gives them none, which stops power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
