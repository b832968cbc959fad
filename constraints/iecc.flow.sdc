# iecc constraints for the implementation flow

source $::env(IECC_ROOT)/constraints/iecc.func.sdc

# Scan enable
# The flow leaves scan_en free so that the shift paths through the scan inputs, timed here on mclk,
# get hold repair as well. scan_en itself changes only while the tester has stopped the clocks, so its
# own paths (the scan flops' SE pins, the muxes' selects, the synchronizers' test bypass) are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
