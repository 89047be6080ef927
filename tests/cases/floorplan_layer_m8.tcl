source flow/setup.tcl

# signals allowed one layer above the specification's top layer
set signal_layer_max M8
