# iecc_chan constraints for the implementation flow

source $::env(IECC_ROOT)/constraints/iecc_chan.func.sdc

# Scan enable
# The flow leaves scan_en free so that the shift paths, timed here on mclk, get hold repair as well.
# The top changes scan_en only while the tester has stopped the clocks; we time it like a cache-side input.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$mclk_outside -max 400 [get_ports scan_en]
set_input_delay {*}$mclk_outside -min 0 [get_ports scan_en]
