# Final report settings

# Give the upper straps their resistance
# The platform leaves M8 and M9 without resistance, which stops the flow's drop analysis.
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
