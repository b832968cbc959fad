# Top level with its eight hardened channel partitions
include = ["signoff/iecc.limits.toml", "signoff/iecc.power.toml"]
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

# Inputs that the interface specification leaves unread (section Registers)
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "bits 1:0 of paddr are ignored: every register is a 32-bit word (APB access)"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave takes an access at the first pclk edge that samples psel high while it is idle and does not look at penable (APB access)"

[[allow]]
what = "unread_input"
names = ["pwdata[28]", "pwdata[29]", "pwdata[30]"]
reason = "no register has a writable field in bits 30:28; unlisted bits are ignored on write (Map)"

# Crossings between pclk and mclk (specification, section Register block and crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "the four-phase request and acknowledge of the APB handshake, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
to = ["u_regs.cmd_addr_q", "u_regs.cmd_write_q", "u_regs.cmd_wdata_q"]
reason = "address, write flag and data are held in pclk flops while the request is high, and mclk takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
to = ["u_apb.prdata_q", "u_apb.pslverr"]
reason = "read data and error are held in mclk flops while the acknowledge is high, and pclk takes them when its synchronized acknowledge rises"

# Resets (specification, section Resets): asserted asynchronously, released through two flops on the clock they reset
[[crossing]]
scheme = "reset"
from = ["mrst_n"]
modes = ["func"]
reason = "mclk reset into its synchronizer in the west strip and the eight port synchronizers beside the channels' ports"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset into its pclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_mrst_sync.sync_q"]
modes = ["func"]
reason = "the synchronized mclk reset into a pclk reset synchronizer, so that the APB slave sees the assertion at once and completes accesses with PSLVERR while mclk is in reset"
