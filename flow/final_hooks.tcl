# Hooks before the final report

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
# and which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
