# iecc functional mode (ps, fF)

# Clocks
# mclk and pclk reach their domains through the root muxes u_mclk_mux and u_pclk_mux, which select
# them while scan_en is low. The partitions' and banks' clocks leave the regional gates.
create_clock -name mclk -period 1176 [get_ports mclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {mclk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {mclk pclk}]

# Mode
# Functional mode holds scan_en low: the root muxes pass mclk and pclk, the gates' test enables are
# off and the reset synchronizers drive their outputs.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# Drivers and loads
# The network-on-chip, the schedulers and the APB bridge are taken to drive through a BUFx4 at the
# boundary, and each output to load a BUFx4 input (0.5 fF) over about 20 um of wire (3.5 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]
set pclk_outside [at_mean_arrival pclk]

# Fabric ports
set fabric_inputs [get_ports {fab_*} -filter "direction == input"]
set fabric_outputs [get_ports {fab_*} -filter "direction == output"]
set_input_delay {*}$mclk_outside -max 590 $fabric_inputs
set_input_delay {*}$mclk_outside -min 0 $fabric_inputs
set_output_delay {*}$mclk_outside -max 590 $fabric_outputs
set_output_delay {*}$mclk_outside -min 0 $fabric_outputs

# Controller ports, ctl_wake included
set controller_inputs [get_ports {ctl_*} -filter "direction == input"]
set controller_outputs [get_ports {ctl_*} -filter "direction == output"]
set_input_delay {*}$mclk_outside -max 470 $controller_inputs
set_input_delay {*}$mclk_outside -min 0 $controller_inputs
set_output_delay {*}$mclk_outside -max 470 $controller_outputs
set_output_delay {*}$mclk_outside -min 0 $controller_outputs

# Scan ports
# They carry no functional data. scan_in reaches the partitions' scan_in pins (400 ps budget there)
# over up to 500 um from the west edge, and scan_out comes back the same way, so we leave 200 ps
# outside on inputs and 300 ps on outputs.
set_input_delay {*}$mclk_outside -max 200 [get_ports scan_in*]
set_input_delay {*}$mclk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$mclk_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$mclk_outside -min 0 [get_ports scan_out*]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Resets
# mrst_n and presetn assert asynchronously. Their assertion reaches the synchronizers' clear pins
# and, through them, the port gating (mrst_n) and pready (presetn).
set_input_delay -clock mclk 0 [get_ports mrst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# mrst_n is asynchronous: its assertion must close every port within one mclk period, output budget included.
set_max_delay 1176 -ignore_clock_latency -from [get_ports mrst_n]
# presetn is asynchronous: its assertion must drop pready within one pclk period, output budget included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Neither reset port has a clock to hold against.
set_false_path -hold -from [get_ports {mrst_n presetn}]

# pclk to mclk
# The APB request crosses through u_regs/u_req_sync. Address, write flag and data are held in u_apb's
# flops while the request is high and are captured in u_regs only after the synchronized request,
# so one mclk period bounds the skew between them.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] \
  -to [get_pins {u_regs/u_req_sync/meta_q*/D u_regs/cmd_addr_q*/D u_regs/cmd_write_q*/D u_regs/cmd_wdata_q*/D}]
# Hold is meaningless between asynchronous clocks on these synchronized or held paths.
set_false_path -hold -from [get_clocks pclk] \
  -to [get_pins {u_regs/u_req_sync/meta_q*/D u_regs/cmd_addr_q*/D u_regs/cmd_write_q*/D u_regs/cmd_wdata_q*/D}]

# mclk to pclk
# The acknowledge crosses through u_apb/u_ack_sync. Read data and error are held in u_regs until the
# request falls, and u_apb takes them only after the synchronized acknowledge. Synthesis names the
# capturing flops after the wires they drive (prdata_q, and pslverr for pslverr_q), hence the patterns.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks mclk] \
  -to [get_pins {u_apb/u_ack_sync/meta_q*/D u_apb/prdata*/D u_apb/pslverr*/D}]
# The synchronized mclk reset clears u_mrst_pclk_sync asynchronously, within the same bound.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks mclk] -to [get_pins u_mrst_pclk_sync/*_q*/RESETN]
# Hold is meaningless between asynchronous clocks on these synchronized or held paths.
set_false_path -hold -from [get_clocks mclk] \
  -to [get_pins {u_apb/u_ack_sync/meta_q*/D u_apb/prdata*/D u_apb/pslverr*/D}]
# Removal of the pclk reset synchronizer's clear is checked in the pclk domain only.
set_false_path -hold -from [get_clocks mclk] -to [get_pins u_mrst_pclk_sync/*_q*/RESETN]

# Scan links between mclk and pclk
# Where a top chain passes between the pclk and mclk regions (through a lockup latch), the link ends
# on a scan flop's SI pin, which this mode never selects. Those links are shift paths, timed on
# scan_clk in the shift mode, and carry nothing between the two asynchronous clocks here, so they
# get the crossings' bound and no hold check. Sign-off matched no path with -through on the SI pins
# (run top-6r), so the links are named by their SI endpoints, split by the capturing clock. The scan
# inputs exist once the flops are swapped, after the floorplan, which reads this file again.
set pclk_scan_inputs [get_pins -quiet -of_objects [all_registers -clock pclk -edge_triggered] -filter "lib_pin_name == SI"]
set mclk_scan_inputs [get_pins -quiet -of_objects [all_registers -clock mclk -edge_triggered] -filter "lib_pin_name == SI"]
if {[llength $pclk_scan_inputs] && [llength $mclk_scan_inputs]} {
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to $mclk_scan_inputs
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks mclk] -to $pclk_scan_inputs
  set_false_path -hold -from [get_clocks pclk] -to $mclk_scan_inputs
  set_false_path -hold -from [get_clocks mclk] -to $pclk_scan_inputs
}
