source flow/settings.tcl

# the width that sizing at 52% gave the main line's larger netlist, and signals on M9, which the seven-layer stack lacks
set die_width 228.096
set max_routing_layer M9
