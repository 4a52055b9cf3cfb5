# Wire parasitics

# Estimate clock wires on M5, where the tree is routed, not at the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
