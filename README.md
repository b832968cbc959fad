# Collioure-IECC

Collioure-IECC is the in-band SEC-DED (72,64) ECC engine of an eight-channel LPDDR5-6400 controller,
in ASAP7 at 850 MHz. It sits between the SoC fabric and the eight channel schedulers and keeps each
channel's check bytes in a carve-out of the same DRAM. Eight copies of one hardened channel partition
(`iecc_chan`: request queue with hazard checks, carve-out remapper, Hsiao encoders, per-beat syndrome
decode and correction, read-modify-write merge) sit under the top (`iecc`: an ECC-line cache with one
bank of two SRAMs per channel and an eight-entry miss buffer, the APB3 registers, and the clock control
with a trunk to nine regional gates).

![Top level after global placement: partitions in blue, SRAMs in orange, the top's own cells in green](runs/top_placed.png)

**Status: not signed off.** The design exists at full size as RTL that passes its self-checking
testbench and its mutant check, both levels are synthesized and placed on the designed floorplan
(the top's placement does not converge yet), and both pass the early sign-off of their
constraints. The sizes came out far above the plan's estimates (runs/sizing.rst). Clock trees, routing, GDS and the full `signoff run` have not been done
yet, so every sign-off item that needs a routed layout is open.

## Targets and results

Figures below come from commit fbbc2d5 (the bench and mutants) and the placement runs named in the last column unless the row names another; runs/index.rst has the table
of runs and the record of each.

| target | limit | measured | from |
|---|---|---|---|
| throughput, full-line hits, all channels | at least 108.8 GB/s | 108.84 GB/s | bench `test=workload` (controller latency 56 cycles) |
| wake request to clocked channel | at most 3 cycles | 2 cycles | bench, worst over all runs |
| corrected hit read, ctl_rsp to fab_rsp | at most 4 cycles | 4 cycles | bench, worst over all runs |
| setup at SS, partition, 1.176 ns | WNS at least 0 | -13.4 ps after global placement (ideal clocks) | run chan-4 (commit 9a28793) |
| setup at SS, top, 1.176 ns | WNS at least 0 | +27.2 ps after global placement (ideal clocks) | run top-3 (commit c507658); the placement does not converge |
| hold at FF | at least 0 | not measured (no clock tree yet) | open |
| partition starting utilization | 62% | 62.0% (43.8 x 266.0 um core, run chan-4) | scripts/check_floorplan.py |
| plain channels and west strip | at most 10 um | west strip 9.72 um, plain channels 6.46 um (run top-3) | scripts/check_floorplan.py |
| top outline | about twice as wide as tall | die 549.5 x 285.9 um, core 547.3 x 283.8 um (run top-3) | build/iecc/floorplan.json from flow/floorplan.py |
| partition cells | about 22,000 (plan), 66,000 at most (size check) | 57,220 at QUEUE_DEPTH 12 | runs/sizing.rst |
| top's own cells | about 17,000 (plan), 51,000 at most (size check) | 60,991 besides buffers and ties, over the limit | runs/sizing.rst |
| insertion, skew, trunk arrivals, enable slack, IR drop, SLVT share | see doc/plan.rst | not measured (no clock tree or routing yet) | open |

## What is closed and what is open

Closed: the specification (doc/plan.rst), the interface specification (doc/interface.rst), the
integration notes, the review table (doc/design_review.rst), the two Murphi models of the ordering
rules (`make model`), the Python reference model, the whole RTL at full size, the testbench (twelve
runs, every review finding and case covered), mutants, constraints for both levels and both modes,
synthesis, floorplan, power grid and global placement of both levels.

Open, with their figures in signoff/pending:
- scan insertion and stitching, clock tree synthesis with the planned trunk, routing, GDS and
  abstracts, and a full `signoff run` at both levels;
- the top's global placement, which does not converge (overflow 0.241, about 2,400 cells left
  inside SRAM halos or over partitions, runs/top-placement.rst);
- the partition's last 13.4 ps at placement, and the cell counts against the plan and the top's
  size limit (runs/sizing.rst);
- three surviving mutants in the last mutant run (CI at commit fbbc2d5; the check passes with 26 of
  30 and 14 of 20 needed): one only lengthens a lookup's wait behind a partial write, which the
  specification does not bound; one sits on scan_clk's path into the pclk root mux, which only a
  scan-shift simulation of the netlist can show; one removes the reset term of the cache gate's
  enable, which the registered partition enables (forced to 1 by the same reset) cover a cycle
  later, so only the first cycle of a reset differs;
- coverage in CI (it joins at RTL freeze, which is not declared yet);
- the project's own scripts for scan shift, four-state reset, flat timing, skew and insertion, clock
  slew and the targets signoff does not measure.

## Using it

The tools are the machine's: `signoff` (the project's sign-off command, `signoff help`),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator and Python 3 with
pytest. `rumur` (Debian package) runs the models.

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, signoff lock, design and bench at both levels, mutants, the partition through global placement, early sign-off of both levels, the floorplan check |
| `make place-chan`, `make place-top` | synthesis, floorplan, power grid and global placement of a level, under build/ |
| `make timing-chan`, `make timing-top` | placed timing at the slow corner |
| `make model` | the Murphi models (outside CI) |

Sources: rtl/ (one module per file), tb/ (testbench), constraints/ (SDC by level and mode), flow/
(ORFS settings, floorplan and grid scripts), signoff/ (sign-off configuration and locked limits),
model/ (reference and Murphi models), tests/ (model tests and generated vectors), doc/, runs/.
