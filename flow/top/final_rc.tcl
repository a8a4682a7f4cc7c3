# MESH LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis on the mesh.
# The figures are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
