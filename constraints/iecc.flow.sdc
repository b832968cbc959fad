# iecc constraints for the implementation flow

source $::env(IECC_ROOT)/constraints/iecc.func.sdc

# Scan enable
# The flow leaves scan_en free so that the shift paths, timed here on mclk, get hold repair as well.
# The tester changes scan_en only while the clocks are stopped; we time it like a scan input.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$mclk_outside -max 200 [get_ports scan_en]
set_input_delay {*}$mclk_outside -min 0 [get_ports scan_en]
# scan_en also reaches the pclk side (the pclk mux and the test bypass of u_prst_sync and
# u_mrst_pclk_sync) and on to pready. It is asynchronous there, so we bound it like the other
# crossings, within one pclk period with the output budget included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
# No hold check from scan_en into the pclk domain.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]
