# The platform gives M8 and M9 no resistance, which stops drop analysis on the mesh
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
