# Routed top: wire values for the final report

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them without one, and the grid analysis stops on the straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
