# Clock tree: wire estimate

# The platform estimates clock wires at 51 ohm/um, where the tree's M4 and M5 wires have about 20,
# so the builder would over-buffer. We estimate clock nets on M5.
set_wire_rc -clock -layer M5

# Port buffers
# The flow buffers every port before global placement, but the scan stitching after it joins the
# chains to the scan ports directly, and the later repairs buffer only some of those: in chan-10
# scan_out[0] and scan_out[2] were still without a buffer at global route (as chan-9's were after
# routing), so that the port-buffer ECO had to route the routed partition again
# (flow/eco_port_buffers.tcl). Any port without a buffer gets one here, and from here each is kept
# through the setup repair after the tree (flow/cts_post.tcl): timing repair leaves a cell marked
# do-not-touch in place.
source $::env(IECC_FLOW)/eco_common.tcl
insert_port_buffers
global_connect
puts "port buffers kept: [keep_port_buffers]"
