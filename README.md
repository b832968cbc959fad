# Collioure-IECC

Collioure-IECC is the in-band SEC-DED (72,64) ECC engine of an eight-channel LPDDR5-6400 controller,
in ASAP7 at 850 MHz. It sits between the SoC fabric and the eight channel schedulers and keeps each
channel's check bytes in a carve-out of the same DRAM. Eight copies of one hardened channel partition
(`iecc_chan`: request queue with hazard checks, carve-out remapper, Hsiao encoders, per-beat syndrome
decode and correction, read-modify-write merge) sit under the top (`iecc`: an ECC-line cache with one
bank of two SRAMs per channel and an eight-entry miss buffer, the APB3 registers, and the clock control
with a trunk to nine regional gates).

![Routed top on the repaired RTL with its eight partitions (blue) and sixteen SRAMs (orange), cells by density (run top-26, final database, SIGNOFF OPEN on the tool: IR row only)](runs/top26_routed.png)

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

**The partition's RTL changed at commit 4df7fea, so both levels were laid out again (runs chan-13,
top-24, then top-25 and top-26 on the partition's rewritten views). The partition is signed off.
The top, top-26 (commit 98eaa18), ends `SIGNOFF OPEN` with 28 checks passed and only `ir` open on its
`tool:` row, and flat timing across both levels passes. The clock report misses the top's skew
limit by 0.02 ps at SS, the project's port-budget script fails, and `signoff run
--release` has not been run on top-26, so release 1.1 is not declared.**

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
- The partition's timing views: `write_timing_model` writes each input's setup and hold as a
  scalar, without the derates and at an ideal edge, 35 to 45 ps short at SS. flow/input_tables.tcl
  (commit 27d3be4) rewrites them as tables over the pin's transition from the derated timing, at both
  levels, and `make check-views` holds them to the routed timing (runs/views.rst, section Input check
  tables). top-24, placed against the old views, missed setup by 24.6 ps on the new ones.
- The top, top-25 (commit 27d3be4, from placement on the rewritten views): routed and repaired to
  0 violations; its sign-off failed setup by 41.1 ps at SS from the reset pipeline register
  `mrst_pipe_q`, placed near the west edge, into five partitions' `rst_n`.
- The top, top-26 (commit 98eaa18: top-25's database through two new ECO stages on the routed
  design). The reset stage (`make reset-top`, flow/eco_reset.tcl) gives `mrst_pipe_q` a clock
  buffer of its own higher up the ungated tree, inside the top's spread of clock arrivals, and one
  delay buffer for its scan link's hold; the register's clock arrives 67 ps earlier (491.1 ps at
  SS) and the worst `rst_n` keeps +16.1 ps. The port swap stage (`make port-swap-top`,
  flow/eco_port_swap.tcl) then puts the eight `fab_rsp_ready` input buffers on their SLVT twins in
  place, 4.2 ps faster, which took the last path from -0.01 to +4.2 ps. Its sign-off ends `SIGNOFF
  OPEN` (28 passed, `ir` open on its `tool:` row) with setup +4.2 ps at SS and hold +10.0 ps at FF.
  The scan shift (36 of 36 chains), the views check, `make ir-spread`, and the floorplan check of
  the final database pass, and so does flat timing; the clock report misses the skew inside the top at SS by 0.02 ps (80.0 ps against 80 ps), and the port-budget script fails (runs/top-routing.rst, section Runs top-25 and top-26).
- The reset stage's first version left the new buffer's output unconnected, so the register was
  unclocked and the stage's own timing looked mended; the scan shift simulation caught it (chain
  `scan_in[32]`, 2,770 wrong bits), and the stage now checks the connection and the arrival.
- The top's floorplan check runs in `make -k signoff` on the placed and final databases. The
  final database of top-26 passes all 75 items; the placed database fails on the SRAM keep-outs
  only (862 cells inside a halo before legalization, 0 after), a listed miss (signoff/pending,
  runs/floorplan-check.rst).

## In progress: the top on chan-14, and the fabric inputs' maximum budget

**The table below still gives chan-13 and top-26, the last pair signed off together apart from the
listed misses. No top on chan-14 is signed off. top-29, the top on chan-14, reached its final
database, but it misses setup at SS at the partitions' fabric inputs (-16.25 ps at
`u_chan0/fab_req_addr[16]` after the port swap stage), so the partition is being laid out again on
a new maximum budget for those inputs (chan-15) and the top will follow it.**

- The partition's minimum budgets are -35 ps for the fabric inputs and -25 ps for the controller
  inputs (specification, section Port budgets, Minimum budgets). chan-14 (commit f65639f, flow
  c6bc0d1) is closed on them: `SIGNOFF PASS` (27 checks) with setup +9.3 ps at SS and hold +9.5 ps
  at FF, and `SIGNOFF PASS` under `signoff run --release` (28 checks), in its first build and again
  in top-29's build from an empty folder, with the same figures (runs/chan-routing.rst, run chan-14).
- top-29 (commit 605637e, `make -k signoff` from an empty build folder) routed and repaired to 0
  violations with hold +10.04 ps. The reset register's new place works: every partition's `rst_n`
  met setup before the reset stage (+12.1 ps at worst; top-27: -53.7 ps). The clock trim stage
  took the spread inside the top at SS from 83.1 ps to 75.0 ps on the routed extraction
  (runs/top-routing.rst, run top-29). The reset stage still acted, to take the worst `rst_n` from
  +12.1 ps to its 15 ps target, and the long wire from its clock tap to the register's new place
  breaks sign-off's clock slew limit at that one pin (74.6 ps at TT against 60 ps); the stage does
  not yet check clock slew. The reset net that the placement repair builds again from the
  register's new place ends in one BUFx24 net of 111 register file pins, 27 of which break the
  data slew limit at FF (337.7 ps against 320 ps). top-29's sign-off ends `SIGNOFF FAIL` on these
  three (setup -17.6 ps at SS, clock slew, data slew), with `ir` open on its `tool:` row and hold
  +9.9 ps at FF.
- The fabric inputs: 38 partition pins missed setup after the repair stage, worst -22.0 ps at
  `u_chan0/fab_req_addr[16]`, which chan-14 alone meets with +17.5 ps against its 620 ps. The top
  times a partition input from its reference register's late edge to the partition clock pin's
  early edge, with no reconvergence credit on the shared trunk, and reads it up to 40 ps worse than
  the partition alone. The hold buffers that the -35 ps minimum budget asks for used the margin
  that had hidden this. The specification now derives a maximum budget from the routed top
  (section Port budgets, Maximum budgets), `make port-budgets` checks it beside the minimum ones,
  and the fabric inputs' maximum is 665 ps in the partition's SDC and sign-off configuration. The
  controller inputs and all outputs keep their budgets.
- The specification's budget table gave 650 ps and 530 ps for the partition's port delays, which
  the partition's SDC never carried (620 ps and 500 ps); it now gives the SDCs' figures.

## Targets and results

Figures from chan-13 (commit 4df7fea, flow of 81925bb) and top-26 (commit 98eaa18, on chan-13's
rewritten views), unless a row names another run. The top is not signed off: its IR drop is open on
a `tool:` row, and the port-budget script fails.

| target | limit | measured | from |
|---|---|---|---|
| throughput, full-line hits, all channels | at least 108.8 GB/s | 108.84 GB/s | bench `test=workload` (controller latency 56 cycles), sign-off of chan-13 |
| wake request to clocked channel | at most 3 cycles | 2 cycles | bench, worst over all runs, sign-off of chan-13 |
| corrected hit read, ctl_rsp to fab_rsp | at most 4 cycles | 4 cycles | bench, worst over all runs, sign-off of chan-13 |
| partition setup at SS, 1.176 ns (func) | WNS at least 0 | +8.0 ps (chan-12: +4.2 ps) | sign-off of chan-13 (`--release`) |
| partition hold at FF (func, shift) | at least 0 | +7.8 ps (chan-12: +5.5 ps) | sign-off of chan-13 |
| partition starting utilization | 62% | 62.01% with the scan flops in the frozen 48.2 x 275.9 um die | `make check-targets`, chan-12 |
| partition skew | at most 80 ps | 34.3 ps at SS, 32.7 ps at FF, in the top | clock report of top-26 |
| top setup, both modes | WNS at least 0 | +4.2 ps at SS (func, `u_chan7/fab_rsp_ready`), +159.6 ps at TT, +239.5 ps at FF; shift +4.62 ns at SS (top-25: -41.1 ps at `u_chan7/rst_n`, a miss) | sign-off of top-26 |
| top hold, both modes | at least 0 | +10.0 ps at FF (func and shift); +33.1 ps (func) and +10.4 ps (shift) at SS | sign-off of top-26 |
| flat timing, both levels | WNS at least 0 | func setup +8.0 ps at SS (inside the partitions' read tracker) and +239.9 ps at FF, hold +31.5 ps at SS and +7.8 ps at FF; shift hold +1.9 ps at SS (`scan_in[32]` to `u_apb/prdata_q[3]/SI`) and +7.8 ps at FF (top-24: func setup -20.5 ps at the partitions' `rst_n`, a miss then) | `make flat-timing`, top-26 with chan-13 |
| insertion to any flop or SRAM | at most 590 ps | 572.2 ps at SS, 402.0 ps at FF | clock report of top-26 |
| skew across the block | at most 100 ps | 80.0 ps at SS (451.0 to 531.1 ps), 74.7 ps at FF | clock report of top-26 |
| skew inside the top, inside a partition | at most 80 ps | top 80.0 ps at SS, 0.02 ps over the limit, a miss (an SRAM clock pin at 451.0 ps to `u_regs/fail_addr_q[279]` at 531.1 ps), 74.7 ps at FF; partitions 34.3 ps at SS (top-24: 76.3 ps at the top; top-17e: 81.6 ps at the top, a miss then) | clock report of top-26 |
| port registers against their level's mean | within 30 ps | top -22.0 ps at SS and +20.0 ps at FF, partitions +16.1 ps at SS and +15.9 ps at FF (top-14: +50.8 ps, a miss then) | clock report of top-26 |
| trunk arrivals at the nine gates | within 25 ps | 8.9 ps at SS, 14.5 ps at FF | clock report of top-26 |
| gate enables, clock-gating setup and hold | at least 0 at SS and FF | setup 547.2 ps, hold 337.0 ps at SS; setup 776.1 ps, hold 194.1 ps at FF, at worst | clock report of top-26 |
| top outline | about twice as wide as tall | die 556.0 x 288.9 um (1.92 to 1), the frozen outline | flow/floorplan.py |
| plain channels and west strip | at most 10 um | west strip 9.72 um, plain channels 6.46 um | `make check-targets`, top-26 |
| partition cells | 115,000 at most (size check) | 57,895 synthesized, cell area 9,346.4 um2 | sign-off of chan-13 |
| top's own cells | 122,000 at most (size check) | 65,017 synthesized, 78,651 placed | sign-off of top-26 |
| static IR drop | 0.5% partition, 2.5% top, 3% sum | partition 0.26% (VDD), 0.27% (VSS); top 3.29% on VDD and 3.33% on VSS as sign-off solves it (the `tool:` row), 1.72% and 2.00% with the partitions' current spread (`make ir-spread`), 1.98% and 2.27% with the partition's share | sign-off of chan-13 and top-26, `make ir-spread` |
| slew at SS | at most 320 ps | no pin over (sign-off's electrical check passes) | sign-off of top-26 |
| SLVT share | at most 35% of cells | 1.3% at the top (1,037 of 78,651 cells: the clock's buffers and gates, and the eight swapped `fab_rsp_ready` input buffers), 0% in the partition | `make check-targets`, top-26 |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | sign-off of chan-13 (335 lines, 169 branches), and of top-26 |
| power at the workload | reported | partition 21.24 mW; top 266.82 mW, 237.85 mW of it in the SRAMs | sign-off of chan-13 and top-26 |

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
`--release` too), in top-26 (the repaired RTL, on the rewritten views) every sign-off check but the
`tool:` IR row, flat timing across both levels, the clock's insertion, block skew, trunk, enable and
port-register targets, and the hand-off views of both levels (`make views`, `make check-views`,
which passes on top-26's views; runs/views.rst). The top's 36 scan chains shift correctly in
top-26's final netlist with mrst_n and presetn pulsed (`make scan-sim-top`, 36 of 36), and the RTL
leaves no control output unknown after reset (`make reset-xcheck`).

Open, with their figures in signoff/pending (runs named in each row):
- release 1.1: no top after the repaired RTL has been through `signoff run --release`; top-26 is
  not the release candidate any more, since the partition's budgets changed after it. The
  integration notes still describe release 1.0 (top-14 and chan-7), with top-14's generated clock
  table;
- the port budgets (`make port-budgets`): on top-29's repaired database the minimum budgets of
  -35 ps and -25 ps are covered (the top delivers -25.3 ps and -18.6 ps at the earliest), and the
  fabric inputs ask for a maximum budget of 665 ps, which the partition's SDC now sets. chan-15,
  the partition on it, is being laid out, and no top has been built on it yet;
- the top on chan-14, top-29, ends `SIGNOFF FAIL`: setup -17.6 ps at SS at `u_chan0/fab_req_addr[16]`
  (28 partition fabric inputs), the clock slew at `mrst_pipe_q` (74.6 ps at TT against 60 ps) and
  the data slew on its reset net in the register file (27 pins, 337.7 ps at FF against 320 ps). It
  is not a release candidate. The top has to be laid out again on chan-15, with the reset net and
  the reset stage's tap mended, and signed off;
- the top's floorplan check on its placed database: the SRAM keep-outs fail before legalization
  (862 cells inside a halo in top-25's placement, the channel pipeline registers that the placement
  script sets 1 um inside the facing data macro among them), and 0 remain after it;
- the top's IR drop: sign-off's solver joins each partition's whole current at one row of its M5
  pins (a `tool:` row, with an excerpt of the solver's own files in runs/top-grid.rst). On top-26
  it reads 3.29% and 3.33% again, with signoff 1.6d; with the current spread (`make ir-spread`)
  1.72% and 2.00%, which pass 2.5%, and 1.98% and 2.27% with the partition's share, which pass 3%.
  `make check-targets` fails on the drop as sign-off solves it, and on nothing else;
- the clock: top-26's clock report fails one item, the skew inside the top at SS, 80.02 ps against
  80 ps; every other item passes at SS and FF. In top-29 the clock trim stage took the spread
  inside the top from 83.1 ps to 75.0 ps at SS by its own reading on the routed extraction; the
  clock report of top-29 had not ended when this was written. The clock-path slew item is not
  checked (no SDC sets a clock-path limit);
- the top's setup margins at the fabric inputs rest on the port swap stage's SLVT buffers, and the
  reset register's arrival on an ECO tap outside the tree builder's balance (flow/eco_reset.tcl),
  which `make` repeats on a new layout only where the reset pins have less than 15 ps;
- the top's scan chains cross clock regions, so the tree stage puts in about 5,200 hold buffers,
  most of them on scan links, and the merged constraints show a lockup latch's borrowing as a
  setup artefact of about -80 ps; stitching by region is the work of release 1.2. On the global
  routes the slew driver swap runs after the hold repair, and the repair stage's hold misses then
  cost a reroute (41 hold buffers in top-25);
- two surviving mutants at the top that no bench test can reach, and one equivalent mutant in the
  partition (runs/mutants.rst).

The next steps: finish chan-15 (the partition on the fabric inputs' maximum budget of 665 ps) and
sign it off, lay the top out on it with `make -k signoff` (clock report, port budgets and flat
timing included), then run `signoff run --release` on both levels and declare release 1.1 with
the integration notes regenerated from that result.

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
| `make final-chan`, `make final-top` | one level to its final database, netlist, SPEF and GDS under build/, through ECOs on the routed database: at the partition a buffer at each port that meets logic directly (`make eco-chan`); at the top those port buffers and the repair of hold in both modes on the routed design's own extraction (`make repair-top`; slew and capacitance too with `TOP_ECO_REPAIR_DESIGN=1`), then the partitions' reset register clocked higher up its tree where their `rst_n` pins miss (`make reset-top`), the input-port paths under 5 ps swapped in place to SLVT (`make port-swap-top`), and the top's clock spread trimmed in place (`make clock-trim-top`); the partition's ECO stage also swaps RVT cells on paths under 5 ps to LVT in place |
| `make top-sources` | the top's bump feed points for sign-off (flow/bumps.py), which must equal signoff/iecc.power.toml |
| `make views`, `make check-views` | both levels' hand-off views under build/views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, manifest), and their check against the routed layout and timing (runs/views.rst) |
| `make check-floorplan`, `make check-floorplan-top-placed`, `make check-floorplan-top` | the floorplan and scan targets (utilization, halos and keep-outs, SRAM orientation, pin sides and layers, channel widths, chains, routing layers) on the partition's placed database and on the top's placed and final ones (scripts/check_floorplan.py) |
| `make scan-sim-chan`, `make scan-sim-top`, `make reset-xcheck` | scan shift through every chain of a final netlist, and the four-state reset check |
| `make flat-timing`, `make clock-report RUN=NAME`, `make check-targets` | the project's own measurements on the full sign-off runs; the clock report also writes the hand-off table of trunk arrivals, enable slack and insertion by region, named after the run |
| `make port-budgets` | the partition's minimum budgets against what the routed top delivers at its pins, at SS and FF in both modes, and its maximum budgets against the top's setup at the same pins in the functional mode (specification, section Port budgets); fails where a budget is not covered |
| `make clock-estimate ODB=FILE` | the clock report's region, insertion, skew, trunk, enable and port-register figures on a top clock-tree database by placement estimate, at SS and FF |
| `make model` | the Murphi models (outside CI) |

Sources: rtl/ (one module per file), tb/ (testbench), constraints/ (SDC by level and mode), flow/
(ORFS settings, floorplan, bumps, grid, scan, register-file fence, clock trunk and balance, global route and ECO scripts), scripts/ (checks and
measurements), signoff/ (sign-off configuration and locked limits), model/ (reference and Murphi
models), tests/ (model tests and generated vectors), doc/, runs/.
