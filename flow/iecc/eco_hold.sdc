# iecc hold repair on the routed top: the merged functional and shift constraints, without the setup
# checks of the scan data (ps, fF)
source $::env(IECC_FLOW)/iecc/merged.sdc

# Scan data in the merged constraints
# With scan_en free, every SI input and lockup latch is also timed on mclk, which the functional
# mode never uses there. A lockup latch showed a false setup path of -343 ps, which hid the real
# worst slack from the setup margin of the hold repair (run top-13h). Hold on the scan flops'
# functional D inputs stays timed on scan_clk as well: sign-off's shift mode checks it, since the
# flop's hold check does not depend on its scan enable (run top-13i, which left it out, missed
# shift hold by 21.3 ps at u_regs/cmd_addr_q[4]).
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_false_path -setup -to [get_pins -of_objects $scan_flops -filter "name == SI"]
set_false_path -setup -to [get_pins -quiet scan_lockup_*/D]
