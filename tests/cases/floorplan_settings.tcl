source flow/settings.tcl

# an outline sized for 60% and signals on M9, which the seven-layer stack lacks
set core_utilization 0.60
set max_routing_layer M9
