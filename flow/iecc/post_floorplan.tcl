# iecc after the floorplan: scan flops, then the constraints again

source $::env(IECC_FLOW)/scan_replace.tcl

# The swap rebuilds every flop, which drops the exceptions that named its pins, such as the
# crossings into u_apb and u_regs, so we read the flow's SDC again once the scan flops are in.
read_sdc $::env(IECC_FLOW_SDC)

# The register file's fence, once its flops are the scan flops (flow/iecc/fence.tcl)
source $::env(IECC_FLOW)/iecc/fence.tcl
iecc_fence_create
