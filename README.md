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
change below, and the release run (one `make -k signoff` from an empty folder) has not been made.
The newest figures come from runs top-17, top-17e and top-19 on chan-9's views (runs/top-routing.rst)
and chan-10 (runs/build-times.rst); the rest from top-15 and chan-9:

- The new grid routes: top-17 (the top flow of commit 9c49ef5) routed in detail to **zero
  violations** in seven iterations and 108 minutes on 12 threads (23.1 GB). The six M2 markers at
  partition 0's west edge that top-15 kept are gone, since the partition's LEF leaves its west
  0.1 um open.
- top-17e is top-17's route taken to GDS and signed off without the repair stage. Its full
  `signoff run` ends `SIGNOFF FAIL`: it passes drc, lvs, routing, gatesim, bench, equiv, clocks,
  power, mutants and the rest (26 checks), fails `slack` (and `record` with it), and is open on
  `electrical` and `ir`:
  - setup at SS in the functional mode is -38.3 ps, on the scan link from `scan_lockup_0_1868` to
    `u_bank1/u_lines/dirty[46]/SI` (10 endpoints). Sign-off times the SI pins in that mode, and
    top-17's tree stage had read constraints that declare those checks false;
  - hold is -2.25 ps at FF at an SRAM's `ce_in` (4 endpoints) and -19.9 ps at SS in shift at
    `scan_in[32]` to `u_apb/prdata_q[25]/SI` (4 endpoints);
  - one pin is over the slew limit, 321.4 ps against 320 ps at `u_bank0/u_writeback/_0827_/Y` (an
    INVx1);
  - sign-off's drop reads 3.29% on VDD and 3.33% on VSS, against 2.5% (top-14: 4.45% and 4.57%);
    this is still the `tool:` row.
  The repair stage on top-17's own extraction found the same kinds of miss: hold -24.6 ps (162
  endpoints under its 10 ps margin), the INVx1, and setup -12.0 ps on `fab_rsp_ready[4,5,7]`, where
  commit 9c49ef5's do-not-touch mark on the top's port buffers had kept the tree stage's repair from
  resizing a BUFx2 that drives 55.9 ps across the die.
- Fixes since, each at its cause (runs/top-routing.rst, runs top-17 to top-19):
  - both levels' tree stages buffer every port that lacks a buffer, and repair setup with the
    partition's port buffers marked and hold with the marks lifted (hold repair stopped on RSZ-3009
    at a marked port buffer, in chan-10 and top-17); the top's port buffers are no longer marked but
    put back after the repair;
  - the top's tree stage repairs in the functional and shift modes at once (flow/iecc/merged.sdc),
    keeping the scan data's setup checks that sign-off times, so that shift hold (137.6 ps short at
    the APB slave's SI pins after routing in top-15) is mended before routing;
  - the top's global route stage swaps the driver of each net over 0.8 of the slew limit on the
    routes (8 cells on top-17; the OR4x1 of top-15 read 230.7 ps there and 344.5 ps routed); a hold
    repair on the global routes is written but off, since it stopped with EST-0104 in top-18 and
    top-19;
  - the top's repair stage after routing keeps the routed database when nothing misses hold, slew or
    a port buffer, because each change costs a reroute of about two hours (three full passes of the
    router over the die);
  - the repair and reroute sessions load the routed top without its written constraints and read
    the merged ones once (reading them over the merged constraints stopped top-17's repair with
    ORD-2018).
- Open in the tree stage (top-19, the top flow of 637ea5c, not routed): with the scan data's setup
  timed, the link from `scan_lockup_0_1868` to `u_bank1/u_lines/dirty[46]/SI` reads -389 ps on the
  placement estimate (the latch passes on 442 ps borrowed at its D, and the link crosses the die
  through three BUFx16f wire buffers, about 325 ps), which the repair cannot mend; sign-off read
  -38.3 ps on the same link in top-17e. Stitching the chains inside their clock regions (planned for release 1.2)
  removes such links; until then it is a setup miss with its cause named.
- The partition: chan-10, built by `make` on main, took its tree stage with the port buffers kept
  (1,194) and its global route with none missing and setup +27.1 ps; its detailed route was taken by
  the out-of-memory killer when it was started beside top-17e's sign-off (runs/build-times.rst), so
  the partition's last sign-off is still chan-9's (`SIGNOFF PASS`, flow 7a8667b).
- From before this work: the grid (M5 every 5.4 um in the core, M5 pairs every 1.35 um over each
  SRAM, M6 every 5.4 um, M7 every 2.7 um; no PDN-0110), the router's M6 over the partitions, the
  ungated clock region rebuilt (top-17's clock estimate: port registers within +14.5 ps at SS and
  -11.2 ps at FF, against 30 ps), the partition's minimum budgets from the top (chan-9: `SIGNOFF
  PASS`, setup +13.7 ps, hold +6.2 ps, 21.24 mW), views with each output arc's routed net, and a build
  whose every script names what it reads (runs/port-budgets.rst, runs/top-clock-ungated.rst,
  runs/views.rst).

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
coverage; mutants), constraints for both levels and both modes, scan at both levels, the partition
signed off (`SIGNOFF PASS` with `--release`, run chan-7), the top's clock to its insertion, skew,
trunk and enable targets, the top's setup and hold in every mode and corner, and the hand-off views
of both levels (`make views`, `make check-views`). The top's 36 scan chains shift correctly in
top-14's final netlist with mrst_n and presetn pulsed (`make scan-sim-top`, 36 of 36), and the RTL
leaves no control output unknown after reset (`make reset-xcheck`).

Open, with their figures in signoff/pending (release 1.0's runs unless another is named):
- the release run itself: no top has yet been routed and signed off with every change of this
  commit. The last routed top, top-17e (top-17's route without its repair stage, on chan-9), ends
  `SIGNOFF FAIL`: setup -38.3 ps at SS on a scan link that leaves its clock region, hold -19.9 ps in
  shift at `scan_in[32]` and -2.25 ps at an SRAM input, one slew pin at 321.4 ps, and the `tool:` IR
  row (runs/top-routing.rst). The repair stage mends the hold and slew misses, at the cost of a
  reroute of about two hours, and the tree stage now times the scan link (top-19), where it reads
  -389 ps on the placement estimate and cannot mend it: the chains must be stitched inside their
  clock regions;
- the top's IR drop: sign-off's solver joins each partition's whole current at one row of its M5
  pins (a `tool:` row, with an excerpt of the solver's own files in runs/top-grid.rst). On top-17e it
  reads 3.29% and 3.33%; with the current spread (`make ir-spread`) 1.71% and 1.97%, which pass 2.5%,
  and 1.99% and 2.24% with the partition's share, which pass 3%;
- slew: one pin over the limit at SS in top-17e (321.4 ps, an INVx1 that the repair stage swaps);
  the west strip's register-file nets no longer miss since the global route stage swaps their
  drivers (top-14: 9 pins, worst 427.0 ps);
- the clock: on top-17e the top's port registers lie within +28.4 ps (SS) of the top's mean, against
  30 ps (top-14: +50.8 ps), and insertion, block skew and trunk pass, but the skew inside the top is
  81.6 ps at SS against 80 ps;
- flat timing: on top-17e with chan-9, setup at SS misses by 47.0 ps on 917 endpoints inside the
  partitions behind `fab_rsp_ready[4,5,7]` (the marked port buffer, since removed), and hold at FF
  by 2.25 ps at the SRAM input that sign-off names; in shift at SS, hold misses at 4 APB slave
  flops (-31.0 ps from `scan_in[32]`), at FF by up to 2.25 ps at three SRAM inputs and a cache
  flop, and at no partition in either corner (top-14 missed at partition 0's inputs);
  the partition's budgets have not been read against an extracted top;
- the partition on main's flow (chan-10) has not been routed (its route was taken by the
  out-of-memory killer), so the partition's sign-off is still chan-9's;
- the whole build: from an empty folder about 6 hours by the stage times (runs/build-times.rst),
  against the 5.5 hours a release run may take, and two hours more whenever the routed top needs its
  repair stage;
- the top's views have not been checked on a routed top since the clock-to-output fix;
- two surviving mutants at the top that no bench test can reach, and one equivalent mutant in the
  partition (runs/mutants.rst).

The next steps: route top-19's successor in detail and read its repair stage and sign-off, stitch the
top's scan chains inside their clock regions so that no link crosses the die, find why the hold
repair on the global routes stops with EST-0104, then route chan-10, and make one `make -k signoff`
from an empty folder for release 1.1.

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
