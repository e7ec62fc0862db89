# Layer parasitics for the router's estimate
# The platform's table puts Metal5 at 0.086 fF/um, half of what extraction
# gives, and the long nets from band 1 to band 2 run most of their length on
# Metal5 round the macro rows. Repair at global route then saw them well
# inside the limits that the extracted layout broke by up to 31%. These
# values are a least-squares fit of each net's extracted capacitance and
# resistance against its routed length per layer, over 3,773 nets of
# route-4 at the slow corner (runs/route-5.rst).
set_layer_rc -layer Metal2 -resistance 3.37E-03 -capacitance 1.64E-04
set_layer_rc -layer Metal3 -resistance 0.88E-03 -capacitance 1.79E-04
set_layer_rc -layer Metal4 -resistance 0.69E-03 -capacitance 1.60E-04
set_layer_rc -layer Metal5 -resistance 0.65E-03 -capacitance 1.81E-04
