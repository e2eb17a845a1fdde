# Wire estimates, the kit's fitted values per layer

# The fit gives Metal1 a negative capacitance. Metal1 carries almost no signal
# wire, so a tiny positive value stands in.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1E-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05

set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
