# iecc scan shift mode (ps, fF)

# Clock
# In shift both root muxes pass scan_clk, and the regional gates are held open by their test enables.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Shift holds scan_en high: the muxes select scan_clk, every gate is open, the reset synchronizers
# are held inactive and every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester owns 2 ns of the 10 ns shift cycle outside every port. mclk and pclk are left out: the
# root muxes block them in this mode.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set timed_inputs [get_ports {fab_* ctl_* scan_in* paddr* psel penable pwrite pwdata*} -filter "direction == input"]
set timed_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 2000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 2000 $timed_outputs
set_output_delay {*}$scan_outside -min 0 $timed_outputs

# Resets
# mrst_n and presetn assert and release asynchronously in this mode as in the functional one. Here they
# reach the reset synchronizers' clear pins and the port gating. The synchronizers' flops are in no
# chain (no scan flop has an asynchronous clear), and each synchronizer's output is forced inactive by
# the test enable in shift (iecc_reset_sync), so a release close to a scan_clk edge cannot disturb a
# chain; the release is only bounded, like an asynchronous input, within one shift cycle.
set_input_delay -clock scan_clk 0 [get_ports {mrst_n presetn}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {mrst_n presetn}]
# Removal and hold against scan_clk are meaningless for these asynchronous releases (reason above).
set_false_path -hold -from [get_ports {mrst_n presetn}]
