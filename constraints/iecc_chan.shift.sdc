# iecc_chan scan shift mode (ps, fF)

# Clock
# In shift the top's root mux puts scan_clk on the partition's clock pin.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode
# Shift holds scan_en high, so every scan flop takes its SI input and the chains form.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The same stand-ins as in functional mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.5 [get_ports {fab_* ctl_*} -filter "direction == output"]
set_load 8 [get_ports {cb_* err_* pm_* scan_out*} -filter "direction == output"]

# Port budgets
# The tester owns 2 ns of the 10 ns shift cycle outside every port; scan_in and scan_out reach the
# top's west edge over up to 400 um of wire, which the top's own shift budget covers.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set timed_inputs [get_ports {fab_* ctl_* cb_* cfg_* pm_* rst_n scan_in*} -filter "direction == input"]
set timed_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 2000 $timed_inputs
set_output_delay {*}$scan_outside -max 2000 $timed_outputs

# Minimum budgets, the same as in functional mode (constraints/iecc_chan.func.sdc and the
# specification, section Port budgets), one a side of each interface
set min_budget(fabric_in) -35
set min_budget(fabric_out) 0
set min_budget(controller_in) -25
set min_budget(controller_out) 0
set min_budget(cache_in) 0
set min_budget(cache_out) -85
set min_budget(scan_in) 0
set min_budget(scan_out) 0
set_input_delay {*}$scan_outside -min $min_budget(fabric_in) [get_ports {fab_*} -filter "direction == input"]
set_output_delay {*}$scan_outside -min $min_budget(fabric_out) [get_ports {fab_*} -filter "direction == output"]
set_input_delay {*}$scan_outside -min $min_budget(controller_in) [get_ports {ctl_*} -filter "direction == input"]
set_output_delay {*}$scan_outside -min $min_budget(controller_out) [get_ports {ctl_*} -filter "direction == output"]
set_input_delay {*}$scan_outside -min $min_budget(cache_in) \
  [get_ports {cb_* cfg_* pm_* rst_n} -filter "direction == input"]
set_output_delay {*}$scan_outside -min $min_budget(cache_out) [get_ports {cb_* err_* pm_*} -filter "direction == output"]
set_input_delay {*}$scan_outside -min $min_budget(scan_in) [get_ports scan_in*]
set_output_delay {*}$scan_outside -min $min_budget(scan_out) [get_ports scan_out*]
