# M8 and M9 carry only the grid, and the platform gives them no resistance, so the drop analysis
# of the final report stops. Take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
