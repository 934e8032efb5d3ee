# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.3e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.3e-01
