# lower capacity on M2 and M3 moves long wires up, because global route left M5 at a sixth
# and the detailed router spent its passes on M2 end-of-line and M3 spacing markers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
