# Collioure-IECC

Collioure-IECC is the in-band SEC-DED (72,64) ECC engine of an eight-channel LPDDR5-6400 controller,
in ASAP7 at 850 MHz. It sits between the SoC fabric and the eight channel schedulers and keeps each
channel's check bytes in a carve-out of the same DRAM. Eight copies of one hardened channel partition
(`iecc_chan`: request queue with hazard checks, carve-out remapper, Hsiao encoders, per-beat syndrome
decode and correction, read-modify-write merge) sit under the top (`iecc`: an ECC-line cache with one
bank of two SRAMs per channel and an eight-entry miss buffer, the APB3 registers, and the clock control
with a trunk to nine regional gates).

![Routed top with its eight partitions (blue) and sixteen SRAMs (orange), cells by density (run top-6)](runs/top_routed.png)

**Status: not signed off.** The partition is routed to GDS with scan and its clock tree, and its full
`signoff run` passes every timing, layout, electrical, equivalence and crossing check in both modes at
SS and FF. It stays open on the `rtl` check, whose register pairing breaks because synthesis packs register
arrays into wide words. The top is placed with scan and its designed clock trunk and routed in run
top-6, to a final database and a GDS with the partitions merged: global routing ends at an overflow
of 6 and detailed routing at 147 violations, all on the clock trunk's double-width nets. Its
timing is far from closed (WNS -1.9 ns at global route), because the register file is spread over the
die and long nets are routed on M2 and M3. The top's full sign-off has not run yet.

**RTL freeze: commit 8a85370**, the RTL of runs chan-6 and top-5. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit message. The top's outline at
freeze, which joins the limits, is a die of 555.984 x 288.900 um with the core at (1.080, 1.080) to
(554.904, 287.820) um. The partition's is a die of 48.168 x 275.940 um with the core at (0.540, 0.540)
to (47.628, 275.400) um.

## Targets and results

Figures come from commit c3d4fb0 (bench, coverage, mutants, the partition's sign-off), commit ce0c7c7
(the top's route, run top-6, on the placement and clock tree of top-5) and the runs named in the last
column. The table of runs and a record of each are in runs/.

| target | limit | measured | from |
|---|---|---|---|
| throughput, full-line hits, all channels | at least 108.8 GB/s | 108.84 GB/s | bench `test=workload` (controller latency 56 cycles) |
| wake request to clocked channel | at most 3 cycles | 2 cycles | bench, worst over all runs |
| corrected hit read, ctl_rsp to fab_rsp | at most 4 cycles | 4 cycles | bench, worst over all runs |
| partition setup at SS, 1.176 ns (func) | WNS at least 0 | +23.2 ps | sign-off run of chan-6 |
| partition hold at FF (func, shift) | at least 0 | +7.9 ps | sign-off run of chan-6 |
| partition shift setup at SS, 10 ns | at least 0 | +7.26 ns | sign-off run of chan-6 |
| partition starting utilization | 62% | 61.95% with the scan flops (48.2 x 275.9 um die) | flow/floorplan.py, chan-6 |
| partition skew | at most 80 ps | 32.4 ps (206.4 to 238.8 ps of insertion at SS) | flow/clock_latency.tcl, chan-6 |
| top setup and hold, both modes | WNS at least 0 | -1,906 ps setup, -271 ps hold at global route (flow constraints, SS), a miss; not yet read by sign-off | top-6, global route |
| top outline | about twice as wide as tall | die 556.0 x 288.9 um (1.92 to 1) | flow/floorplan.py, top-5 |
| insertion to any flop or SRAM | at most 590 ps | about 780 ps at SS by placement estimate after balancing, a miss | top-5, clock balance |
| trunk arrivals at the nine gates | within 25 ps | 11.7 ps (273.9 ps mean partition gates, 285.6 ps cache gate, after the root mux) | top-5, placement estimate |
| plain channels and west strip | at most 10 um | west strip 9.72 um, plain channels 6.46 um | scripts/check_targets.py |
| partition cells | about 22,000 (plan), 66,000 at most (size check) | 57,105 synthesized | sign-off run of chan-6 |
| top's own cells | about 17,000 (plan), 51,000 at most (size check) | 60,991 besides buffers and ties, over the limit | sizing record in runs/ |
| static IR drop | 1.0% partition, 2.0% top, 3% sum | partition passes sign-off's 1.0%; top not run | sign-off run of chan-6 |
| SLVT share | at most 35% of cells | 0% (LVT and RVT only) | synthesis settings |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | `make coverage` |

## What is closed and what is open

Closed: the specification, the interface specification, the integration notes, the review table, the
two Murphi models of the ordering rules (`make model`), the Python reference model, the whole RTL at
full size, the testbench (twelve runs, every review finding and case covered, 100% line and branch
coverage, mutants), constraints for both levels and both modes, scan insertion and stitching at both
levels, and the partition's flow through routing, GDS and abstracts written one corner per session.
The partition's scan chains shift correctly in its final netlist (`make scan-sim-chan`, 4 of 4), and
the RTL leaves no control output unknown after reset (`make reset-xcheck`).

Open, with their figures in signoff/pending:
- the partition's `rtl` check: synthesis packs register arrays into wide words, so the check pairs
  registers by the wrong names (run chan-6). Mapping memories to flops before synthesis passed the
  check on the synthesized partition, but the partition has not been rebuilt with it;
- the top's timing and routing: run top-6 ends detailed routing with 147 violations and a WNS
  of -1.9 ns at global route. The register file is spread over the die, and the router puts long
  nets on M2 and M3. The next run fences the register file into the west strip with its repair
  buffers, routes resistance-aware and repairs at global route (runs/top-routing.rst);
- the top's full sign-off, flat timing, clock report, scan shift simulation and target checks, which
  have not run on top-6's final database yet;
- clock insertion, about 780 ps at SS against 590 ps: the cache region's tree runs twice across the
  die (root to the centre gate, then out to the banks), and every other region is padded to its mean.
  The partitions' own flops already sit at about 613 ps before any padding (top-5, clock balance);
- the top's global placement still ends at an overflow of 0.19 (GPL-0998), although legalization
  succeeds with a largest move of 40 um;
- the cell counts against the plan and the top's size limit (sizing record in runs/);
- three surviving mutants at the top (a timing-only change of the RMW hold, the scan_clk input of the
  pclk root mux, the reset term of the cache gate's enable) and three at the partition's last run,
  which the bars allow for;

## Using it

The tools are the machine's: `signoff` (the project's sign-off command, `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus
Verilog and Python 3 with pytest. `rumur` (Debian package) runs the models.

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, sign-off lock, design, bench and coverage at both levels, mutants, the partition through global placement with scan, early sign-off of both levels, the floorplan check |
| `make -k signoff` | both levels to GDS from a clean checkout, full sign-off of the partition and then the top, and the project's own scripts (flat timing, clock report, targets, scan shift, four-state reset) |
| `make final-chan`, `make final-top` | one level to its final database, netlist, SPEF and GDS under build/ |
| `make views` | the partition's LEF and Liberty at SS, TT and FF, and the top's final database |
| `make scan-sim-chan`, `make scan-sim-top`, `make reset-xcheck` | scan shift through every chain of a final netlist, and the four-state reset check |
| `make flat-timing`, `make clock-report`, `make check-targets` | the project's own measurements on the full sign-off runs |
| `make model` | the Murphi models (outside CI) |

Sources: rtl/ (one module per file), tb/ (testbench), constraints/ (SDC by level and mode), flow/
(ORFS settings, floorplan, grid, scan, clock trunk and balance scripts), scripts/ (checks and
measurements), signoff/ (sign-off configuration and locked limits), model/ (reference and Murphi
models), tests/ (model tests and generated vectors), doc/, runs/.
