# iecc global route: track adjustment

# Over the partitions the top routes only on M6 and M7, and the register file's and the banks'
# nets cross them there around the die's centre. Those layers hold long straight wires with few
# pin accesses, so the router keeps 10% of their tracks in reserve instead of the kit's 25%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10


# Trunk wire width
# flow/iecc/clock_trunk.tcl gives the trunk's rule double width on M6 and M7 (0.064 um), but the kit
# allows only the widths of its width table there (0.032, 0.16, 0.288, ...), and sign-off's DRC of
# run top-6 flagged every such wire (M6.W.3, M7.W.3, "width may not be an even integer multiple of
# its minimum width"), as it did the double-width M4 and M5 wires. The rule keeps its double
# spacing, at the layers' own width, before any wire is routed.
set ndr [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$ndr eq "NULL"} {
  error "iecc global route: no non-default rule clock_trunk"
}
set tech [ord::get_db_tech]
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set rule [$ndr getLayerRule $layer]
  if {$rule ne "NULL"} {
    $rule setWidth [$layer getWidth]
    $rule setSpacing [expr {2 * [$layer getSpacing]}]
    puts "iecc global route: clock_trunk on $layer_name width [$rule getWidth], spacing [$rule getSpacing]"
  }
}
