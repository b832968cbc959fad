# iecc global route: track adjustment

# Over the partitions the top routes only on M6 and M7, and the register file's and the banks'
# nets cross them there around the die's centre. Those layers hold long straight wires with few
# pin accesses, so the router keeps 10% of their tracks in reserve instead of the kit's 25%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

