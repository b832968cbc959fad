# Channel partition, hardened once and placed eight times
include = "signoff/iecc_chan.limits.toml"
design = "designs/iecc_chan.json"

[files]
synth = "build/iecc_chan/synth.v"
odb = "build/iecc_chan/final.odb"
gds = "build/iecc_chan/final.gds"

# The top's SRAMs, which the partition's bench (the top's bench) simulates around it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[mode]]
name = "func"
sdc = ["constraints/iecc_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iecc_chan.shift.sdc"]

# Partition port budgets, derived from the top's in doc/plan.rst (section Port budgets)
# The minimum budgets are those of the specification (section Port budgets, Minimum budgets): the
# fabric inputs may arrive 35 ps and the controller inputs 25 ps before the partition's mean, and the
# cache-side outputs must leave no earlier than 85 ps after it. The fabric inputs' maximum of 665 ps
# is that of the section Port budgets, Maximum budgets.
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [-0.035, 0.665]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.5

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [-0.025, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.5

# Cache-side interfaces join mclk registers of the bank, the register file and the clock control
[[timing.port]]
name = ["cb_*", "err_*", "pm_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [-0.085, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = ["cfg_*", "rst_n", "scan_*", "clk"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# Shift: the tester's 2 ns outside every port of the 10 ns shift cycle
[[timing.port]]
name = ["fab_*"]
modes = ["shift"]
input_ns = [-0.035, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.5

[[timing.port]]
name = ["ctl_*"]
modes = ["shift"]
input_ns = [-0.025, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.5

[[timing.port]]
name = ["cb_*", "err_*", "pm_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [-0.085, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = ["cfg_*", "rst_n", "scan_*", "clk"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Inputs that the partition's logic does not read
[[allow]]
what = "unread_input"
names = ["fab_req_addr[0]", "fab_req_addr[1]", "fab_req_addr[2]", "fab_req_addr[3]"]
reason = "every transfer is one 16-byte beat, so address bits 3:0 are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["cb_res_hit"]
reason = "every lookup result carries its line's check bytes, after the fill on a miss, so the partition needs no hit flag"
