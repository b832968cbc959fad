# iecc functional and shift modes in one session, for the top's timing repairs (ps, fF)
#
# The flow's constraints (constraints/iecc.flow.sdc) time the functional mode with scan_en free, so
# shift paths get hold repair only where they are mclk paths. Sign-off times the shift mode on
# scan_clk, which reaches both regions through the root muxes from its own port, with every port
# referenced to the mean arrival over all registers. Run top-9e missed hold in shift by 137.2 ps on
# the chain that enters the APB slave from scan_in[32]. This file adds scan_clk beside mclk and pclk
# with the shift mode's port budgets (constraints/iecc.shift.sdc), so that one repair sees both modes.
# The tree stage's repair reads it as it is (flow/iecc/clock_balance.tcl): the scan flops' SI pins and
# the lockup latches keep their setup checks on mclk there, since sign-off's functional mode times
# them (top-17e, whose tree stage had read the false paths of flow/iecc/eco_hold.sdc, missed setup by
# 38.3 ps at SS from scan_lockup_0_1868/Q to u_bank1/u_lines/dirty[46]/SI).
source $::env(IECC_ROOT)/constraints/iecc.flow.sdc

# Shift clock
# scan_en selects scan_clk or the functional clocks at both root muxes, so scan_clk never runs
# together with mclk or pclk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {mclk pclk}]

# Shift port budgets, as in the shift mode; the resets are asynchronous there too.
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {fab_* ctl_* scan_in* paddr* psel penable pwrite pwdata*} -filter "direction == input"]
set_input_delay {*}$scan_outside -max 2000 -add_delay $shift_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $shift_inputs
set_output_delay {*}$scan_outside -max 2000 -add_delay [all_outputs]
set_output_delay {*}$scan_outside -min 0 -add_delay [all_outputs]

