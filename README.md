# Collioure-IECC

Collioure-IECC is the in-band SEC-DED (72,64) ECC engine of an eight-channel LPDDR5-6400 controller,
in ASAP7 at 850 MHz. It sits between the SoC fabric and the eight channel schedulers and keeps each
channel's check bytes in a carve-out of the same DRAM. Eight copies of one hardened channel partition
(`iecc_chan`: request queue with hazard checks, carve-out remapper, Hsiao encoders, per-beat syndrome
decode and correction, read-modify-write merge) sit under the top (`iecc`: an ECC-line cache with one
bank of two SRAMs per channel and an eight-entry miss buffer, the APB3 registers, and the clock control
with a trunk to nine regional gates).

![Routed top on the repaired RTL with its eight partitions (blue) and sixteen SRAMs (orange), cells by density (run top-24, final database, not yet signed off)](runs/top24_routed.png)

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

## Since release 1.0: the flush and spurious-beat repairs, laid out again

**The partition's RTL changed at commit 4df7fea, so both levels were laid out again from an empty
build folder by one `make -j 8 -k signoff` (runs chan-13 and top-24). The partition is signed off.
The top reached its final database, 5 hours 26 minutes after the start, but its sign-off had not
started when these figures were written (it was queued behind the port-budget script, which held
the memory lock), so no top figure of the current RTL is signed off.**

- The RTL: `pm_drained` is held low at an edge that takes a beat on `fab_req` or `cb_mem`, so a
  beat taken as a flush closes the port is part of the flush (specification, sections Sleep and
  flush control and Flush), and a `ctl_rsp` beat is judged spurious at its handshake, from the
  reads then outstanding, so a stray beat can no longer answer a read that is sent later
  (specification, section Pipeline, Read tracker). The testbench has a directed test of each
  (`flush_race` after the `flush` run, `stray_beat` after the `errors` run); both fail on the RTL
  before 4df7fea and pass on it.
- The partition, chan-13 (RTL of 4df7fea, flow of 81925bb, whose tree stage's hold repair may use
  30% of the instances in buffers): `SIGNOFF PASS` (27 checks) with setup +8.0 ps at SS and hold
  +7.8 ps at FF, signed off again on the bench of 3cc8078 with the same figures, and
  `SIGNOFF PASS` under `signoff run --release` (28 checks, record among them).
- The top, top-24 (same commits, on chan-13's views): tree stage, global route (no overflow),
  detailed route in 69 minutes to 0 violations, and the repair stage on its own extraction
  (setup -0.85 ps to +7.68 ps by 10 threshold-voltage swaps, hold -8.86 ps on 69 endpoints, 70
  hold buffers). Its ECO reroute stopped once on a pin without an access point (DRT-1231), and the
  second attempt routed to 0 violations in 43 minutes; the extraction after it read setup
  +7.68 ps and hold +10.08 ps in the flow's merged constraints. The port budgets (`make
  port-budgets`, top-24 with chan-13) pass. Its sign-off, `--release` run, flat timing, clock report,
  views check and scan shift are still to come.
- The top's floorplan check now runs in `make -k signoff` on the placed and final databases. On
  top-24's final database every item passes (keep-outs, pin sides and layers, signal routes up to
  M7, 36 chains through their partitions). On its placed database it fails on the SRAM keep-outs
  only (844 cells inside a halo before legalization, 0 after), a listed miss (signoff/pending,
  runs/floorplan-check.rst).
- The previous release run, chan-12 and top-23 of commit 1fc6a1b, is recorded in runs/release.rst
  and runs/top-routing.rst. Its top figures stand in the table below until top-24 is signed off,
  and they are of the RTL before 4df7fea: there the top's sign-off left only the `tool:` IR row
  open, and flat timing failed by 18.5 ps at SS in the functional mode (below).

## Targets and results

Partition figures from chan-13 (commit 4df7fea), top and flat figures from the previous release run
(chan-12 and top-23, commit 1fc6a1b, the RTL before the repairs), unless a row names another run.
The clock rows come from top-23's clock report (`clock report: PASS`, run as a second session of
scripts/clock_report.py beside make's queued one).

| target | limit | measured | from |
|---|---|---|---|
| throughput, full-line hits, all channels | at least 108.8 GB/s | 108.84 GB/s | bench `test=workload` (controller latency 56 cycles), sign-off of chan-13 |
| wake request to clocked channel | at most 3 cycles | 2 cycles | bench, worst over all runs, sign-off of chan-13 |
| corrected hit read, ctl_rsp to fab_rsp | at most 4 cycles | 4 cycles | bench, worst over all runs, sign-off of chan-13 |
| partition setup at SS, 1.176 ns (func) | WNS at least 0 | +8.0 ps (chan-12: +4.2 ps) | sign-off of chan-13 (`--release`) |
| partition hold at FF (func, shift) | at least 0 | +7.8 ps (chan-12: +5.5 ps) | sign-off of chan-13 |
| partition starting utilization | 62% | 62.01% with the scan flops in the frozen 48.2 x 275.9 um die | `make check-targets`, chan-12 |
| partition skew | at most 80 ps | 30.7 ps at SS in the top (u_chan0; 29.7 ps in top-14) | clock report of top-23 |
| top setup, both modes | WNS at least 0 | +11.1 ps at SS (func); shift +4.61 ns | sign-off of top-23 |
| top hold, both modes | at least 0 | +10.0 ps at FF (func and shift); +34.6 ps (func) and +13.2 ps (shift) at SS | sign-off of top-23 |
| flat timing, both levels | WNS at least 0 | func setup -18.5 ps at SS on 191 endpoints inside partition 1 behind `fab_rsp_ready[1]`, a miss; func hold +31.7 ps at SS and +5.5 ps at FF; shift hold +3.0 ps at SS and +5.5 ps at FF | `make flat-timing`, top-23 with chan-12 |
| insertion to any flop or SRAM | at most 590 ps | 565.5 ps at SS, 391.5 ps at FF | clock report of top-23 |
| skew across the block | at most 100 ps | 76.8 ps at SS, 65.8 ps at FF | clock report of top-23 |
| skew inside the top, inside a partition | at most 80 ps | top 76.8 ps at SS and 65.8 ps at FF, partitions 30.7 ps at SS (top-17e: 81.6 ps at the top, a miss then) | clock report of top-23 |
| port registers against their level's mean | within 30 ps | top +25.1 ps at SS and +15.0 ps at FF, partitions -13.7 ps at SS (top-14: +50.8 ps, a miss then) | clock report of top-23 |
| trunk arrivals at the nine gates | within 25 ps | 7.8 ps at SS, 12.9 ps at FF | clock report of top-23 |
| gate enables, clock-gating setup and hold | at least 0 at SS and FF | setup 510.5 ps, hold 347.2 ps at SS; setup 760.0 ps, hold 202.2 ps at FF, at worst | clock report of top-23 |
| top outline | about twice as wide as tall | die 556.0 x 288.9 um (1.92 to 1), the frozen outline | flow/floorplan.py |
| plain channels and west strip | at most 10 um | west strip 9.72 um, plain channels 6.46 um | `make check-targets`, top-23 |
| partition cells | 115,000 at most (size check) | 57,895 synthesized, cell area 9,346.4 um2 | sign-off of chan-13 |
| top's own cells | 122,000 at most (size check) | 65,017 synthesized, 78,678 placed | sign-off of top-23 |
| static IR drop | 0.5% partition, 2.5% top, 3% sum | partition 0.26% (VDD), 0.27% (VSS) in chan-13; top 3.29% on VDD and 3.33% on VSS as sign-off solves it (the `tool:` row), 1.71% and 1.95% with the partitions' current spread (`make ir-spread`), 1.99% and 2.21% with chan-12's share | sign-off of chan-13 and top-23 |
| slew at SS | at most 320 ps | no pin over; worst 308.0 ps | sign-off of top-23 |
| SLVT share | at most 35% of cells | 1.3% at the top, 0% in the partition (the clock's buffers and gates) | `make check-targets`, top-23 |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | sign-off of chan-13 (335 lines, 169 branches), and of top-23 |
| power at the workload | reported | partition 21.24 mW; top 266.77 mW, 237.88 mW of it in the SRAMs | sign-off of chan-13 and top-23 |

## What is closed and what is open

Closed: the specification, the interface specification, the integration notes (with top-14's
generated table of trunk arrivals, enable slack and insertion by region), the review table with the
review of the new clock plan, the two Murphi models of the ordering rules (`make model`), the Python
reference model, the whole RTL at full size with the flush and spurious-beat repairs of 4df7fea, the
testbench (twelve runs, two of them with a second stage for those repairs, every review finding and
every reset requirement covered, design review section Reset coverage; 100% line and branch
coverage; mutants; tests/cases/ is among the locked files), constraints for both levels and both
modes, scan at both levels, the partition signed off (`SIGNOFF PASS` with `--release`, run chan-7;
`SIGNOFF PASS` again on main's flow, chan-10 to chan-12, and on the repaired RTL in chan-13, under
`--release` too), in release 1.0's top-14 the top's clock to its insertion, skew, trunk and enable
targets, in top-23 (the RTL before 4df7fea) the top's setup, hold and slew in every mode and corner
and every sign-off check but the `tool:` IR row, and the hand-off views of both levels (`make
views`, `make check-views`). The top's 36 scan chains shift correctly in top-23's final netlist with
mrst_n and presetn pulsed (`make scan-sim-top`, 36 of 36), and the RTL leaves no control output
unknown after reset (`make reset-xcheck`).

Open, with their figures in signoff/pending (runs named in each row):
- the top on the repaired RTL: top-24 has its final database, and its sign-off, `--release` run,
  flat timing, clock report and scan shift had not finished when these figures were written;
  until they have, no top figure of the current RTL is signed off, and release 1.1 is not declared;
- the top's floorplan check on its placed database: the SRAM keep-outs fail before legalization
  (844 cells inside a halo, 304 of them the channel pipeline registers that the placement script
  sets 1 um inside the facing data macro), and 0 remain after it;
- flat timing: on top-23 with chan-12, functional setup at SS misses by 18.5 ps on 191 endpoints
  inside partition 1 (`u_chan1/u_decode/u_response.out_data[*]`), all behind the top's input
  `fab_rsp_ready[1]`, whose port buffer (a BUFx2 LVT) drives 9.4 fF at 65.8 ps of slew into the
  partition's own input buffer (63.2 ps). The top's sign-off, which reads the partition's timing
  view there, passes the same pin at +11.5 ps. The cause is in the view. Its setup at
  `fab_rsp_ready` is a scalar 234.2 ps. The partition alone, in the views' constraints with an
  ideal input edge, needs 263.7 ps (425.7 ps of data to `u_decode/u_response.out_data[26]`, 17.0 ps of
  setup, less 179.0 ps of clock inside), and the same path taken back through the 5% derates gives 234.0 ps:
  so the view's check arcs leave out the derates. It also ignores the input's slew: at the 61 ps
  that the top delivers the path is 17.5 ps longer. Those two account for the 43 ps by which flat
  timing needs more than the view. The fix, not yet made, is to rewrite each input's check arcs
  from the partition's own derated timing, over a table of input transitions, as the output tables
  already are (top-17e: -47.0 ps behind `fab_rsp_ready[4,5,7]`). The functional mode at FF
  passes (setup +235.1 ps, hold +5.5 ps), and so does the shift mode (hold +3.0 ps at SS and
  +5.5 ps at FF);
- the top's IR drop: sign-off's solver joins each partition's whole current at one row of its M5
  pins (a `tool:` row, with an excerpt of the solver's own files in runs/top-grid.rst). On top-23
  it reads 3.29% and 3.33%, as on top-17e and top-20e; with the current spread (`make ir-spread`)
  1.71% and 1.95%, which pass 2.5%, and 1.99% and 2.21% with the partition's share, which pass 3%.
  `make check-targets` fails on the drop as sign-off solves it, and on nothing else;
- the clock: top-23's clock report passes; at SS every figure is inside its target (insertion 565.5 ps, the top's skew 76.8 ps against 80 ps,
  port registers +25.1 ps against 30 ps, trunk 7.8 ps), and at FF too (insertion 391.5 ps, skew
  65.8 ps, port registers +15.0 ps), where top-17e missed the skew inside the top (81.6 ps): the
  report passes. Its clock-path slew item is not checked (no SDC sets a clock-path limit), and the
  integration notes' generated table still gives top-14's figures;
- the top's scan chains cross clock regions, so the tree stage puts in 5,252 hold buffers, most of
  them on scan links, and the merged constraints show a lockup latch's borrowing as a -88 ps setup
  artefact (+249.1 ps in the functional constraints); stitching by region is the work of release
  1.2. On the global routes the slew driver swap runs after the hold repair and took the worst hold
  from +15.0 to +3.0 ps (top-23; +15.0 to +3.3 ps in top-24). The repair stage's hold misses then
  cost a reroute: one endpoint at -13.2 ps at the APB slave's shift input in top-23 (48 minutes),
  and 69 endpoints at worst -8.86 ps in top-24 (70 hold buffers), whose reroute stopped once on
  DRT-1231 and ran again;
- two surviving mutants at the top that no bench test can reach, and one equivalent mutant in the
  partition (runs/mutants.rst).

The next steps: sign off top-24 (`make -k signoff` to the end, then `signoff run --release` on the
top; the build folder of this run may be lost with the machine, in which case the release run is
made again from an empty folder), then write the partition's views' input check arcs from its derated timing over the
input's transition and repair the top against them, for release 1.1.

## Using it

The tools are the machine's: `signoff` (the project's sign-off command, `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus
Verilog and Python 3 with pytest and KLayout's Python module (`make check-views`). `rumur` (Debian
package) runs the models, and the system Python's scipy (Debian package python3-scipy) solves the
top's supply network in `make ir-spread`.

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, sign-off lock, design, bench and coverage at both levels, mutants, the partition through global placement with scan, early sign-off of both levels, the floorplan check of the placed partition (the top is checked only in `make signoff`) |
| `make -j 8 -k signoff RUN=NAME` | both levels to GDS from a clean checkout, full sign-off of the partition (beside the top's flow) and then the top, and the project's own scripts (flat timing, clock report, targets, port budgets, scan shift, four-state reset, the top's floorplan check on its placed and final databases) once their inputs are built; a sign-off reruns only when its key changes, and the top's sign-off, flat timing and the clock report run one at a time (`build/memory.lock`). Each flow stage runs on 8 threads (`FLOW_CORES`), each detailed route on 12 (`DRT_CORES`, one at a time, up to 27 GB), the partition's sign-off on `-j 6` beside the top's flow, the top's on `-j 8`, and flat timing, the clock report, views and scan simulations on 4 threads each (runs/build-times.rst) |
| `make final-chan`, `make final-top` | one level to its final database, netlist, SPEF and GDS under build/, through an ECO on the routed database: at the partition a buffer at each port that meets logic directly (`make eco-chan`), at the top those port buffers and the repair of hold in both modes on the routed design's own extraction (`make repair-top`; slew and capacitance too with `TOP_ECO_REPAIR_DESIGN=1`) |
| `make top-sources` | the top's bump feed points for sign-off (flow/bumps.py), which must equal signoff/iecc.power.toml |
| `make views`, `make check-views` | both levels' hand-off views under build/views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, manifest), and their check against the routed layout and timing (runs/views.rst) |
| `make check-floorplan`, `make check-floorplan-top-placed`, `make check-floorplan-top` | the floorplan and scan targets (utilization, halos and keep-outs, SRAM orientation, pin sides and layers, channel widths, chains, routing layers) on the partition's placed database and on the top's placed and final ones (scripts/check_floorplan.py) |
| `make scan-sim-chan`, `make scan-sim-top`, `make reset-xcheck` | scan shift through every chain of a final netlist, and the four-state reset check |
| `make flat-timing`, `make clock-report RUN=NAME`, `make check-targets` | the project's own measurements on the full sign-off runs; the clock report also writes the hand-off table of trunk arrivals, enable slack and insertion by region, named after the run |
| `make port-budgets` | the partition's minimum budgets against what the routed top delivers at its pins, at SS and FF in both modes (specification, section Port budgets); fails where a budget is not covered |
| `make clock-estimate ODB=FILE` | the clock report's region, insertion, skew, trunk, enable and port-register figures on a top clock-tree database by placement estimate, at SS and FF |
| `make model` | the Murphi models (outside CI) |

Sources: rtl/ (one module per file), tb/ (testbench), constraints/ (SDC by level and mode), flow/
(ORFS settings, floorplan, bumps, grid, scan, register-file fence, clock trunk and balance, global route and ECO scripts), scripts/ (checks and
measurements), signoff/ (sign-off configuration and locked limits), model/ (reference and Murphi
models), tests/ (model tests and generated vectors), doc/, runs/.
