set_routing_layers -signal Metal1-Metal5

# metal1 carries the rails and the cells' pins, so it takes few global wires
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2-Metal5 0.3
