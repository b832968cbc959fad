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
lib = { slow = "build/iecc_chan/iecc_chan_slow.lib", fast = "build/iecc_chan/iecc_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
