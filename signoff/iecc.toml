# Top level with its eight hardened channel partitions
include = "signoff/iecc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iecc/synth.v"
odb = "build/iecc/final.odb"
gds = "build/iecc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iecc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iecc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "iecc_chan"
lef = "build/iecc_chan/iecc_chan.lef"
gds = "build/iecc_chan/final.gds"
lib = { slow = "build/iecc_chan/iecc_chan_slow.lib", typical = "build/iecc_chan/iecc_chan_typ.lib", fast = "build/iecc_chan/iecc_chan_fast.lib" }

# Scan ports in functional mode: held by the tester, timed against the stopped shift clock's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.300]

# Drivers and loads of every port, chosen in doc/plan.rst (section Port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Shift: the tester's 2 ns outside every port of the 10 ns shift cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Lockup latches that the scan stitch puts where a top chain changes clock region
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) at the two clock-region changes of the top's own chains"
