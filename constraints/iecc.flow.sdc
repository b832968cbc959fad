# iecc constraints for the implementation flow

source $::env(IECC_ROOT)/constraints/iecc.func.sdc

# Scan enable
# The flow leaves scan_en free so that the shift paths through the scan inputs, timed here on mclk,
# get hold repair as well. scan_en itself changes only while the tester has stopped the clocks, so its
# own paths (the scan flops' SE pins, the muxes' selects, the synchronizers' test bypass) are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Scan crossings
# The top's chains start in the pclk region and pass from it to the mclk regions through a lockup
# latch. In shift both ends run on scan_clk, and in functional mode the scan inputs are not selected,
# so these crossings are not timed here. The scan inputs exist once the flops are swapped, after the
# floorplan, which reads this file again.
set_false_path -from [get_ports scan_in*] -to [get_clocks pclk]
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $scan_inputs]} {
  set_false_path -from [get_clocks pclk] -through $scan_inputs -to [get_clocks mclk]
}
