# iecc before detailed placement: the register file's fence has served global placement and is
# released, so that the legalizer may place other cells beside it (flow/iecc/fence.tcl).
source $::env(IECC_FLOW)/iecc/fence.tcl
iecc_fence_release
