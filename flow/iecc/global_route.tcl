# iecc global route: track adjustment

# Over the partitions the top routes only on M6 and M7, and about 870 nets of the register file
# cross partition 0 there. The router gives M6 only 4 tracks a gcell over a partition, and a 10%
# reserve rounds that down to 3 (run top-7 overflowed there). M6 and M7 hold long straight wires with
# few pin accesses, so they keep no reserve, and the lower layers keep the kit's 25%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

