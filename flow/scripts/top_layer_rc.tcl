# M8 AND M9 RESISTANCE
# The extraction rules' values, in the units of setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
