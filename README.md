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
The top is not: its sign-off leaves only the `tool:` IR row open, but flat timing fails by 20.5 ps,
and the partition's timing views were found to be optimistic at their inputs. The views are now
rewritten (commit 27d3be4), and the top is being placed and repaired against them (top-25).**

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
- The top, top-24 (same commits, on chan-13's views): detailed route to 0 violations, the repair
  stage on its own extraction and one ECO reroute, then a full sign-off that ends `SIGNOFF OPEN`
  with 28 checks passed and only `ir` open on its `tool:` row (setup +7.7 ps at SS, hold +10.1 ps
  at FF). The clock report, the port budgets, the scan shift through all 36 chains, `make
  ir-spread` and the floorplan check of the final database pass. Flat timing fails in the
  functional mode at SS (-20.5 ps on 127 endpoints, worst from the reset pipeline register into
  `u_chan2/rst_n` at 134 ps of slew), and `signoff run --release` was not run (runs/top-routing.rst).
- The partition's timing views: `write_timing_model` writes each input's setup and hold as a
  scalar, without the derates and at an ideal edge, 35 to 45 ps short at SS. flow/input_tables.tcl
  now rewrites them as tables over the pin's transition from the derated timing, at both levels,
  and `make check-views` holds them to the routed timing. With the rewritten views, sign-off's own
  slack check on top-24 finds setup -24.6 ps at `u_chan7/fab_rsp_ready`, as flat timing does
  (runs/views.rst, section Input check tables). Every top stage from placement on depends on the
  views, so the top is laid out again from placement (top-25).
- The top's floorplan check now runs in `make -k signoff` on the placed and final databases. On
  top-24's final database every item passes. On its placed database it fails on the SRAM keep-outs
  only (844 cells inside a halo before legalization, 0 after), a listed miss (signoff/pending,
  runs/floorplan-check.rst).

## Targets and results

Figures from chan-13 and top-24 (commit 4df7fea, flow of 81925bb, the partition's views before their
input checks were rewritten), unless a row names another run. The top is not signed off: flat timing
fails, and its IR drop is open on a `tool:` row.

| target | limit | measured | from |
|---|---|---|---|
| throughput, full-line hits, all channels | at least 108.8 GB/s | 108.84 GB/s | bench `test=workload` (controller latency 56 cycles), sign-off of chan-13 |
| wake request to clocked channel | at most 3 cycles | 2 cycles | bench, worst over all runs, sign-off of chan-13 |
| corrected hit read, ctl_rsp to fab_rsp | at most 4 cycles | 4 cycles | bench, worst over all runs, sign-off of chan-13 |
| partition setup at SS, 1.176 ns (func) | WNS at least 0 | +8.0 ps (chan-12: +4.2 ps) | sign-off of chan-13 (`--release`) |
| partition hold at FF (func, shift) | at least 0 | +7.8 ps (chan-12: +5.5 ps) | sign-off of chan-13 |
| partition starting utilization | 62% | 62.01% with the scan flops in the frozen 48.2 x 275.9 um die | `make check-targets`, chan-12 |
| partition skew | at most 80 ps | 34.3 ps at SS in the top (top-23: 30.7 ps) | clock report of top-24 |
| top setup, both modes | WNS at least 0 | +7.7 ps at SS (func); shift +4.68 ns; -24.6 ps at SS on the rewritten partition views, a miss | sign-off of top-24; its slack check on chan-13's rewritten views |
| top hold, both modes | at least 0 | +10.1 ps at FF (func and shift); +33.5 ps (func) and +14.9 ps (shift) at SS | sign-off of top-24 |
| flat timing, both levels | WNS at least 0 | func setup -20.5 ps at SS on 127 endpoints behind the partitions' `rst_n`, a miss; func hold +31.5 ps at SS and +7.8 ps at FF; shift hold +7.4 ps at SS and +7.8 ps at FF | `make flat-timing`, top-24 with chan-13 |
| insertion to any flop or SRAM | at most 590 ps | 567.1 ps at SS, 393.1 ps at FF | clock report of top-24 |
| skew across the block | at most 100 ps | 76.3 ps at SS, 66.5 ps at FF | clock report of top-24 |
| skew inside the top, inside a partition | at most 80 ps | top 76.3 ps at SS and 66.5 ps at FF, partitions 34.3 ps at SS (top-17e: 81.6 ps at the top, a miss then) | clock report of top-24 |
| port registers against their level's mean | within 30 ps | top -22.5 ps at SS and +16.6 ps at FF, partitions +16.1 ps at SS and +15.9 ps at FF (top-14: +50.8 ps, a miss then) | clock report of top-24 |
| trunk arrivals at the nine gates | within 25 ps | 9.1 ps at SS, 13.6 ps at FF | clock report of top-24 |
| gate enables, clock-gating setup and hold | at least 0 at SS and FF | setup 528.8 ps, hold 336.6 ps at SS; setup 761.8 ps, hold 194.8 ps at FF, at worst | clock report of top-24 |
| top outline | about twice as wide as tall | die 556.0 x 288.9 um (1.92 to 1), the frozen outline | flow/floorplan.py |
| plain channels and west strip | at most 10 um | west strip 9.72 um, plain channels 6.46 um | `make check-targets`, top-24 |
| partition cells | 115,000 at most (size check) | 57,895 synthesized, cell area 9,346.4 um2 | sign-off of chan-13 |
| top's own cells | 122,000 at most (size check) | 65,017 synthesized, 78,702 placed | sign-off of top-24 |
| static IR drop | 0.5% partition, 2.5% top, 3% sum | partition 0.26% (VDD), 0.27% (VSS); top 3.29% on VDD and 3.33% on VSS as sign-off solves it (the `tool:` row), 1.70% and 2.17% with the partitions' current spread (`make ir-spread`), 1.96% and 2.44% with the partition's share | sign-off of chan-13 and top-24, `make ir-spread` |
| slew at SS | at most 320 ps | no pin over (sign-off's electrical check passes) | sign-off of top-24 |
| SLVT share | at most 35% of cells | 1.3% at the top, 0% in the partition (the clock's buffers and gates) | `make check-targets`, top-24 |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | sign-off of chan-13 (335 lines, 169 branches), and of top-24 |
| power at the workload | reported | partition 21.24 mW; top 266.76 mW, 237.86 mW of it in the SRAMs | sign-off of chan-13 and top-24 |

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
`--release` too), in top-24 (the repaired RTL) the top's clock to its insertion, skew, trunk and
enable targets and every sign-off check but the `tool:` IR row, and the hand-off views of both
levels (`make views`, `make check-views`; the rewritten input checks were written and checked with
the same scripts by hand on chan-13 and top-24, runs/views.rst). The top's 36
scan chains shift correctly in top-24's final netlist with mrst_n and presetn pulsed (`make
scan-sim-top`, 36 of 36), and the RTL leaves no control output unknown after reset (`make
reset-xcheck`).

Open, with their figures in signoff/pending (runs named in each row):
- the top on the repaired RTL and the rewritten views: top-24 was placed and repaired against the
  partition's old views, and on the rewritten ones its own sign-off misses setup by 24.6 ps at SS
  (22 endpoints at the partitions' `fab_rsp_ready` and `rst_n`). It must be laid out again from
  placement on them (top-25, running). Until a top passes on them, release 1.1 is not declared;
- flat timing: top-24 with chan-13 misses functional setup at SS by 20.5 ps on 127 endpoints
  (TNS -585.4 ps), worst from the top's reset pipeline register (`mrst_pipe_q`, placed at x = 143 um
  by global placement) into `u_chan2/rst_n` at 134 ps of slew, behind which the partition's own
  reset tree needs about 500 ps of the cycle. The other modes and corners pass. The partition's old
  views hid it from the top's sign-off, and the rewritten views show it there;
- the top's floorplan check on its placed database: the SRAM keep-outs fail before legalization
  (844 cells inside a halo, 304 of them the channel pipeline registers that the placement script
  sets 1 um inside the facing data macro), and 0 remain after it;
- the top's IR drop: sign-off's solver joins each partition's whole current at one row of its M5
  pins (a `tool:` row, with an excerpt of the solver's own files in runs/top-grid.rst). On top-24
  it reads 3.29% and 3.33% again, with signoff 1.6d; with the current spread (`make ir-spread`)
  1.70% and 2.17%, which pass 2.5%, and 1.96% and 2.44% with the partition's share, which pass 3%.
  `make check-targets` fails on the drop as sign-off solves it, and on nothing else;
- the clock: top-24's clock report passes at SS and FF. Its clock-path slew item is not checked (no
  SDC sets a clock-path limit), and the integration notes' generated table still gives top-14's
  figures;
- the top's scan chains cross clock regions, so the tree stage puts in about 5,200 hold buffers,
  most of them on scan links, and the merged constraints show a lockup latch's borrowing as a
  setup artefact of about -80 ps; stitching by region is the work of release 1.2. On the global
  routes the slew driver swap runs after the hold repair and took the worst hold from +15.0 to
  +3.3 ps in top-24, and the repair stage's hold misses then cost a reroute (69 endpoints, 70 hold
  buffers), which stopped once on DRT-1231 and ran again;
- two surviving mutants at the top that no bench test can reach, and one equivalent mutant in the
  partition (runs/mutants.rst).

The next steps: lay the top out again from placement on the rewritten views, close its setup at
the partitions' inputs, and sign it off with flat timing, for release 1.1.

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
