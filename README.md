# Collioure-IECC

Collioure-IECC is the in-band SEC-DED (72,64) ECC engine of an eight-channel LPDDR5-6400 controller,
in ASAP7 at 850 MHz. It sits between the SoC fabric and the eight channel schedulers and keeps each
channel's check bytes in a carve-out of the same DRAM. Eight copies of one hardened channel partition
(`iecc_chan`: request queue with hazard checks, carve-out remapper, Hsiao encoders, per-beat syndrome
decode and correction, read-modify-write merge) sit under the top (`iecc`: an ECC-line cache with one
bank of two SRAMs per channel and an eight-entry miss buffer, the APB3 registers, and the clock control
with a trunk to nine regional gates).

![Routed top of release 1.0 with its eight partitions (blue) and sixteen SRAMs (orange), cells by density (run top-14)](runs/top_routed.png)

## Release 1.0

**Release 1.0 is commit 6b9f8df. The partition is signed off; the top is not.** The partition
(`iecc_chan`, run chan-7) ends `SIGNOFF PASS` in `signoff run --release` (28 checks passed, both
modes, SS, TT and FF). The top's release database is run top-14, built from synthesis to GDS by
`make final-top` at commit 3c94e49. Its full `signoff run` ends `SIGNOFF OPEN`, with every failure a
listed miss in signoff/pending, and `signoff run --release` on it ends `SIGNOFF FAIL`, as it must
while a miss is open (runs/release.rst). The hand-off views of both levels are built from these two
databases by `make views` (runs/views.rst). The table below gives release 1.0's figures, from the
runs named in it. chan-7 was rebuilt by `make` from an empty build folder up to commit a4e127b, whose
partition stages have the same keys as chan-7's, and its full sign-off gave the same figures and
`SIGNOFF PASS`.

## Since release 1.0

Main holds the work toward release 1.1. No top has yet been routed and signed off with every
change below, and the release run (one `make -k signoff` from an empty folder, recorded and then
`--release`) has not been made. The figures below name their runs (runs/index.rst,
runs/top-routing.rst, runs/build-times.rst):

- The partition on main's flow is signed off and repeats exactly: chan-10 (flow 9c49ef5) and
  chan-11 (commit 8efa563, the first `make -j 8 -k signoff` from an empty build folder) both end
  `SIGNOFF PASS` with the same figures: setup +4.2 ps at SS, hold +5.5 ps at FF, 9,307.2 um2 of
  cells, 21.24 mW, 368,727 um of wire; `--record` left runs/signoff.csv unchanged. From synthesis to
  its final database chan-11 took 1 hour 26 minutes.
- The new top grid routes: top-17 and top-20 routed in detail to zero violations (107.7 and 95.4
  minutes on 12 threads, 23 GB), where the first grid of the release 1.1 work had 26,926 violations
  after the first iteration.
- The last routed top read by sign-off is top-20e (commit c99b553's flow, top-20's route without the
  repair stage, on chan-9's views). Its full `signoff run` was cut off by the machine's replacement
  before drc, levels and record ended; of the other checks, 23 passed and:
  - `slack` fails: setup -2.4 ps at SS on one functional path of bank 4, hold -2.28 ps at FF on 4
    bank-0 endpoints, and hold -19.8 ps at SS in shift from `scan_in[32]` to the APB slave's
    `prdata_q[25]/SI` (the APB flops sit about 63 ps after the shift mode's reference);
  - `electrical` is open on two writeback INVx1 at 335.3 and 327.7 ps against 320 ps, which read
    247.0 and 212.8 ps on the global routes;
  - `ir` is open on its `tool:` row: 3.29% on VDD and 3.33% on VSS as sign-off solves it.
- Fixes since top-20e, each at a cause read on it, not yet seen on a routed top: the tree stage pads
  the APB clock's branch 60 ps short of the banks' mean; the global route stage swaps each driver
  over 0.6 of the slew limit (was 0.8); the repair stage first swaps threshold voltages in place
  (RVT to LVT for setup, LVT to RVT for hold, flow/eco_vt_swap.tcl), which on top-20's routed
  extraction took setup from -2.38 to +7.06 ps and hold TNS from -64.8 to -19.4 ps with no wire
  changed, so that a top a few picoseconds short keeps its route.
- The build: every target names what it reads, so `make -j 8 -k signoff` runs the partition's views
  and sign-off beside the top's flow and the scripts side by side; the partition's clock-tree repair
  is bounded (runs/chan-cts-repair.rst); the top waits for the partition only from its tree stage on
  and begins its detailed route about 2 hours after the start (run top-22). The whole build is
  estimated at 5.5 to 6 hours, 2 hours more when the repair stage must reroute. The first such
  build's top (top-22) was lost with the machine during its detailed route.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| throughput, full-line hits, all channels | at least 108.8 GB/s | 108.84 GB/s | bench `test=workload` (controller latency 56 cycles), sign-off of top-14 |
| wake request to clocked channel | at most 3 cycles | 2 cycles | bench, worst over all runs, sign-off of top-14 |
| corrected hit read, ctl_rsp to fab_rsp | at most 4 cycles | 4 cycles | bench, worst over all runs, sign-off of top-14 |
| partition setup at SS, 1.176 ns (func) | WNS at least 0 | +15.7 ps | sign-off of chan-7 (`--release`) |
| partition hold at FF (func, shift) | at least 0 | +6.7 ps | sign-off of chan-7 |
| partition starting utilization | 62% | 62.01% with the scan flops in the frozen 48.2 x 275.9 um die | flow/floorplan.py, chan-7 |
| partition skew | at most 80 ps | 29.7 ps at SS in the top (clock report) | clock report of top-14 |
| top setup, both modes | WNS at least 0 | +0.7 ps at SS (func); shift +4.51 ns | sign-off of top-14 |
| top hold, both modes | at least 0 | +10.0 ps at FF (func and shift); +30.8 ps at SS | sign-off of top-14 |
| flat timing, both levels | WNS at least 0 | func setup +0.7 ps at SS, hold +0.3 ps at FF; shift hold -1.2 ps on 10 endpoints, a miss | `make flat-timing`, top-14 with chan-7 |
| insertion to any flop or SRAM | at most 590 ps | 580.7 ps at SS, 398.6 ps at FF | clock report of top-14 |
| skew across the block | at most 100 ps | 89.3 ps at SS, 65.2 ps at FF | clock report of top-14 |
| skew inside the top, inside a partition | at most 80 ps | top 72.4 ps, partitions 29.7 ps at SS | clock report of top-14 |
| port registers against their level's mean | within 30 ps | top +50.8 ps at SS (+40.3 ps at FF), a miss; partitions -14.8 ps | clock report of top-14 |
| trunk arrivals at the nine gates | within 25 ps | 11.5 ps at SS, 15.0 ps at FF | clock report of top-14 |
| gate enables, clock-gating setup and hold | at least 0 at SS and FF | setup 390.9 ps, hold 188.1 ps at worst | clock report of top-14 |
| top outline | about twice as wide as tall | die 556.0 x 288.9 um (1.92 to 1), the frozen outline | flow/floorplan.py |
| plain channels and west strip | at most 10 um | west strip 9.72 um, plain channels 6.46 um | scripts/check_targets.py, top-14 |
| partition cells | 115,000 at most (size check) | 57,564 synthesized | sign-off of chan-7 |
| top's own cells | 122,000 at most (size check) | 60,991 besides buffers and ties (65,017 synthesized) | sign-off of top-14 |
| static IR drop | 0.5% partition, 2.5% top, 3% sum | partition 0.28% (VDD); top 4.45% on VDD and 4.57% on VSS as sign-off solves it (a tool: row), 3.16% and 3.02% with the partitions' current spread (`make ir-spread`) | sign-off of chan-7 and top-14 |
| slew at SS | at most 320 ps | 9 pins over at SS (worst 427.0 ps), 2 at TT, 1 at FF, a miss | sign-off of top-14 |
| SLVT share | at most 35% of cells | 1.3% at the top, 0% in the partition (the clock's buffers and gates) | scripts/check_targets.py, top-14 |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | sign-off runs |

## What is closed and what is open

Closed: the specification, the interface specification, the integration notes (with top-14's
generated table of trunk arrivals, enable slack and insertion by region), the review table with the
review of the new clock plan, the two Murphi models of the ordering rules (`make model`), the Python
reference model, the whole RTL at full size, the testbench (twelve runs, every review finding and
every reset requirement covered, design review section Reset coverage; 100% line and branch
coverage; mutants; tb/ and tests/cases/ are among the locked files), constraints for both levels and both modes, scan at both levels, the partition
signed off (`SIGNOFF PASS` with `--release`, run chan-7; `SIGNOFF PASS` again on main's flow,
chan-10 and chan-11), in release 1.0's top-14 the top's clock to its insertion, skew, trunk and
enable targets and the top's setup and hold in every mode and corner, and the hand-off views of both
levels (`make views`, `make check-views`). The top's 36 scan chains shift correctly in
top-14's final netlist with mrst_n and presetn pulsed (`make scan-sim-top`, 36 of 36), and the RTL
leaves no control output unknown after reset (`make reset-xcheck`).

Open, with their figures in signoff/pending (runs named in each row):
- the release run itself: no top has yet been routed and signed off with every change of this
  commit. The last routed top read by sign-off, top-20e, fails `slack` by 2.4 ps of setup, 2.28 ps
  of functional hold at FF and 19.8 ps of shift hold at the APB slave, and is open on two slew pins
  (above); the fixes for each are in the flow and wait for a routed top;
- the top's IR drop: sign-off's solver joins each partition's whole current at one row of its M5
  pins (a `tool:` row, with an excerpt of the solver's own files in runs/top-grid.rst). On top-17e
  and top-20e it reads 3.29% and 3.33%; with the current spread (`make ir-spread`, top-17e) 1.71% and
  1.97%, which pass 2.5%, and 1.99% and 2.24% with the partition's share, which pass 3%;
- the clock: on top-17e the top's port registers lie within +28.4 ps (SS) of the top's mean, against
  30 ps (top-14: +50.8 ps), and block skew and trunk pass, but the skew inside the top is 81.6 ps at
  SS against 80 ps, with an SRAM at the late end; the tree stage now feeds each SRAM two levels above
  its nearest leaf, and the clock estimate of top-20 and top-22 reads 62.3 ps with no SRAM at either
  end. The same estimate reads insertion 590.2 ps (top-20) and 591.2 ps (top-22) against 590 ps,
  where top-17's estimate read 612.3 ps and its routed top 579.6 ps;
- flat timing: on top-17e with chan-9, setup at SS missed inside the partitions behind
  `fab_rsp_ready[4,5,7]` (a port buffer since unmarked) and hold by up to 2.25 ps at SRAM inputs and
  31.0 ps at the APB slave in shift; no partition input missed. Not yet read on a top with chan-10's
  or chan-11's views;
- the top's views have not been checked by `make check-views` on a routed top since the
  clock-to-output fix (top-17e's passed outside make);
- the whole build's time: estimated at 5.5 to 6 hours from an empty folder, not yet measured end to
  end;
- the top's scan chains cross clock regions, so the tree stage puts in over 5,000 hold buffers, most
  of them on scan links, and the merged constraints show a lockup latch's borrowing as a -88 ps setup
  artefact (+249.1 ps in the functional constraints); stitching by region is the work of release
  1.2;
- two surviving mutants at the top that no bench test can reach, and one equivalent mutant in the
  partition (runs/mutants.rst).

The next steps: route a top with every change of this commit and read its repair stage and
sign-off, then make one `make -j 8 -k signoff` from an empty folder at the release commit, recorded
and then `--release`, for release 1.1.

## Using it

The tools are the machine's: `signoff` (the project's sign-off command, `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus
Verilog and Python 3 with pytest and KLayout's Python module (`make check-views`). `rumur` (Debian
package) runs the models, and the system Python's scipy (Debian package python3-scipy) solves the
top's supply network in `make ir-spread`.

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, sign-off lock, design, bench and coverage at both levels, mutants, the partition through global placement with scan, early sign-off of both levels, the floorplan check |
| `make -j 8 -k signoff RUN=NAME` | both levels to GDS from a clean checkout, full sign-off of the partition (beside the top's flow) and then the top, and the project's own scripts (flat timing, clock report, targets, port budgets, scan shift, four-state reset) once their inputs are built; a sign-off reruns only when its key changes, and the top's sign-off, flat timing and the clock report run one at a time (`build/memory.lock`). Each flow stage runs on 8 threads (`FLOW_CORES`), each detailed route on 12 (`DRT_CORES`, one at a time, up to 27 GB), the partition's sign-off on `-j 6` beside the top's flow, the top's on `-j 8`, and flat timing, the clock report, views and scan simulations on 4 threads each (runs/build-times.rst) |
| `make final-chan`, `make final-top` | one level to its final database, netlist, SPEF and GDS under build/, through an ECO on the routed database: at the partition a buffer at each port that meets logic directly (`make eco-chan`), at the top those port buffers and the repair of hold in both modes on the routed design's own extraction (`make repair-top`; slew and capacitance too with `TOP_ECO_REPAIR_DESIGN=1`) |
| `make top-sources` | the top's bump feed points for sign-off (flow/bumps.py), which must equal signoff/iecc.power.toml |
| `make views`, `make check-views` | both levels' hand-off views under build/views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, manifest), and their check against the routed layout and timing (runs/views.rst) |
| `make scan-sim-chan`, `make scan-sim-top`, `make reset-xcheck` | scan shift through every chain of a final netlist, and the four-state reset check |
| `make flat-timing`, `make clock-report RUN=NAME`, `make check-targets` | the project's own measurements on the full sign-off runs; the clock report also writes the hand-off table of trunk arrivals, enable slack and insertion by region, named after the run |
| `make port-budgets` | the partition's minimum budgets against what the routed top delivers at its pins, at SS and FF in both modes (specification, section Port budgets); fails where a budget is not covered |
| `make clock-estimate ODB=FILE` | the clock report's region, insertion, skew, trunk, enable and port-register figures on a top clock-tree database by placement estimate, at SS and FF |
| `make model` | the Murphi models (outside CI) |

Sources: rtl/ (one module per file), tb/ (testbench), constraints/ (SDC by level and mode), flow/
(ORFS settings, floorplan, bumps, grid, scan, register-file fence, clock trunk and balance, global route and ECO scripts), scripts/ (checks and
measurements), signoff/ (sign-off configuration and locked limits), model/ (reference and Murphi
models), tests/ (model tests and generated vectors), doc/, runs/.
