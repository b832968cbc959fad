# iecc global route: track adjustment

# The register file's nets and the banks' interface buses cross the partitions on M6 around the
# die's centre, where the stock adjustment of 0.5 leaves too few tracks (run top-5), so the router
# may use 70% of them.
set_global_routing_layer_adjustment M2-M7 0.3
