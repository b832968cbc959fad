# iecc_chan functional mode (ps, fF)

# Clock
create_clock -name mclk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks mclk]
set_clock_uncertainty -hold 10 [get_clocks mclk]

# Mode
# Functional mode holds scan_en low, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Every input, the clock included, is driven at the top by a port buffer, a bank register or a clock
# gate's output buffer, for which a BUFx4 (LVT, the flow's first flavour) stands in.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# A fabric or controller output drives the top's port buffer (about 0.6 fF) over about 10 um of wire.
set_load 2.5 [get_ports {fab_* ctl_*} -filter "direction == output"]
# The cache-side outputs run up to 40 um across the macro channel strip into the bank (0.17 fF/um).
set_load 8 [get_ports {cb_* err_* pm_* scan_out*} -filter "direction == output"]

# Port budgets
# The top budgets 590 ps outside its fabric pins and 470 ps outside its controller pins. Between a top
# pin and the partition pin sit the top's port buffer and two short wires across the port strip, which
# we take as 30 ps at SS, so the partition sees 620 ps and 500 ps. The fabric inputs get 665 ps, the
# maximum budget of the specification (section Port budgets, Maximum budgets), because the top times
# them from its reference register's late edge to the partition pin's early edge, which costs them up
# to 40 ps more than the partition alone sees.
# The cache-side interfaces (cb_, cfg_, err_, pm_) join registers of mclk on both sides. The bank's
# outputs leave flops and cross at most 40 um, and the partition's outputs also leave flops and enter
# the bank's op, fill and merge logic, so we give the top 400 ps on inputs and 600 ps on outputs.
# The scan ports carry no functional data; they get the cache-side budget so that every port is timed.
#
# Minimum budgets count from the same mean, one a side of each interface, and are the same in both
# modes (specification, section Port budgets). They come from what the routed top delivers at the
# partition's pins at FF and SS in both modes (scripts/port_budgets.py), each the smallest figure less
# 5 ps, rounded down to 5 ps: fabric inputs arrive up to 27.3 ps and controller inputs up to 19.8 ps
# before the mean (run top-26), and the top's hold checks behind the cache-side outputs need them no
# earlier than 79.8 ps after it (run top-15; the SRAMs' 50 ps hold, the ungated region's late
# registers). A budget that the top's delivery already covers stays where it is. The scan ports have
# budgets of their own, since scan_out leaves the last flop of a chain for the top's next chain.
set min_budget(fabric_in) -35
set min_budget(fabric_out) 0
set min_budget(controller_in) -25
set min_budget(controller_out) 0
set min_budget(cache_in) 0
set min_budget(cache_out) -85
set min_budget(scan_in) 0
set min_budget(scan_out) 0

source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]

set fabric_inputs [get_ports {fab_*} -filter "direction == input"]
set fabric_outputs [get_ports {fab_*} -filter "direction == output"]
set_input_delay {*}$mclk_outside -max 665 $fabric_inputs
set_input_delay {*}$mclk_outside -min $min_budget(fabric_in) $fabric_inputs
set_output_delay {*}$mclk_outside -max 620 $fabric_outputs
set_output_delay {*}$mclk_outside -min $min_budget(fabric_out) $fabric_outputs

set controller_inputs [get_ports {ctl_*} -filter "direction == input"]
set controller_outputs [get_ports {ctl_*} -filter "direction == output"]
set_input_delay {*}$mclk_outside -max 500 $controller_inputs
set_input_delay {*}$mclk_outside -min $min_budget(controller_in) $controller_inputs
set_output_delay {*}$mclk_outside -max 500 $controller_outputs
set_output_delay {*}$mclk_outside -min $min_budget(controller_out) $controller_outputs

set cache_inputs [get_ports {cb_* cfg_* pm_* rst_n} -filter "direction == input"]
set cache_outputs [get_ports {cb_* err_* pm_*} -filter "direction == output"]
set_input_delay {*}$mclk_outside -max 400 $cache_inputs
set_input_delay {*}$mclk_outside -min $min_budget(cache_in) $cache_inputs
set_output_delay {*}$mclk_outside -max 600 $cache_outputs
set_output_delay {*}$mclk_outside -min $min_budget(cache_out) $cache_outputs
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$mclk_outside -max 400 $scan_inputs
set_input_delay {*}$mclk_outside -min $min_budget(scan_in) $scan_inputs
set_output_delay {*}$mclk_outside -max 600 $scan_outputs
set_output_delay {*}$mclk_outside -min $min_budget(scan_out) $scan_outputs
