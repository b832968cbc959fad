===================================
Top: clock trunk, balance and route
===================================

The top's clock is built by ``flow/iecc/clock_trunk.tcl`` and ``flow/iecc/clock_balance.tcl``
around clock_tree_synthesis (specification, section Clocking). top-4 tried the scripts on the
placed top of the earlier partition (chan-5), and top-5 is ``make final-top`` on the scan partition
of chan-6.

Trunk
=====

The first trunk had eight BUFx16f stages (east along the middle through every channel, back to the
quarter points, out to the channels) and reached the gates 330 ps after the root mux by the
placement estimate. Five stages with 140 um hops gave 310 ps, because the long hops cost wire delay
and the extra stages cost more in cell delay. The hops are now routed at double width and spacing,
and the estimate uses M6, where the hops cross the partitions. In top-5 the eight partition gates
see the root mux output 273.9 ps earlier on average, within 0.6 ps of each other, and the cache
gate, after four delay buffers, 285.6 ps. With the mclk pin's driver and the mux (about 50 ps), a
partition gate is about 325 ps from the pin.

Balance
=======

Without padding, the branches' mean arrivals in top-4 at placement were::

  group ungated        n  1815 mean   521.5 min   171.6 max   576.2
  group bank           n  6552 mean   754.4 min   690.7 max   789.1
  group sram           n    16 mean   657.1 min   638.5 max   667.3
  group partition_pin  n     8 mean   385.4 min   382.6 max   387.4

The cache region is latest. Its gate must arrive with the partition gates, and its tree then runs
from the die's centre out to the banks and down each bank's column of flops, 231 ps below the channel
taps in top-4. The bank taps of top-5 (one per bank in its logic strip, in place of one per macro
channel) and wider leaf clusters took the cache banks to 700 to 769 ps. The balance pads every other
branch to the latest mean, in two rounds::

  clock balance: branch means from 761.8 to 780.9 ps after 169 pad buffers

That keeps the regions within 19 ps of each other, against the 25 ps that the skew stack allows, at
an insertion of about 780 ps, against the specification's 590 ps. The insertion limit is missed:
on this outline, 556 um wide, the cache region's double crossing of the die does not fit the budget
that the plan drew up for 400 um (specification, section Clock insertion and skew).

Placement
=========

Global placement ends at an overflow of 0.194 (GPL-0998) without the register-file fence, and
legalization succeeds with a largest move of 39.6 um. The register file, unfenced, settles near the
die's centre, where its eight channels' nets pull it.

Global route
============

The router withholds a fraction of every layer's tracks (the layer adjustment) for detailed routing.
The kit's setting withholds 25% on M2 to M7. With it, top-5 kept an overflow of 8 after 30 congestion
iterations and failed (GRT-0116) after 33 minutes::

  M2             1203300        311741           25.91%             0 /  0 /  0
  M3             1476944        676785           45.82%             0 /  1 /  1
  M5             1208318        319760           26.46%             0 /  1 /  3
  M6             1667287        190234           11.41%             1 /  0 /  4
  Total          9347098       1736095           18.57%             1 /  2 /  8

We then set 0.3 on every layer, meaning to give the router more tracks. That was a misreading of
the setting: 0.3 withholds more, the derated M6 fell by 41.2% against 29.2%, and the route ran
1 hour 18 minutes to an overflow of 291 around the die's centre. The repair after global routing
then worked through the top's 88,000 nets at about a thousand a minute, and the session ended
before it did.

Run top-6 starts again from the clock-tree database of top-5. Over the partitions the top can route
only on M6 and M7, which carry long straight wires with few pin accesses, so ``flow/iecc/global_route.tcl``
now withholds 10% there and keeps the kit's 25% on M2 to M5. Global routing took 16 minutes and ended
at an overflow of 6, all in one gcell column over bank 5's tag macro::

  M5             1208318        311813           25.81%             0 /  1 /  5
  M6             1925600        205511           10.67%             0 /  0 /  0
  M7             3429667        106706            3.11%             0 /  1 /  1
  Total         10395076       1648088           15.85%             0 /  2 /  6

The flow's own stage script follows the route with incremental routes that do not take the
route's arguments. The first of them stopped on those six gcells (GRT-0116), and with
-allow_congestion added it dropped the routes (EST-0005). The top therefore has a global route stage
of its own (``flow/iecc/global_route_stage.tcl``) that routes once, reports timing on the global
routes and writes the database, without the repair after the route.

Timing at global route
======================

Read on the global routes with the flow's constraints at SS, top-6 is far from closed::

  worst slack max -1906.29
  tns max -880765.62
  worst slack min -271.04

and slews reach 1,843 ps against the 320 ps limit. The worst paths are the register file's read
selection (u_regs/fail_addr_q to u_regs/ack_rdata, 3.7 ns of data arrival) and the mrst_n
distribution to the port reset synchronizers (1.57 ns against its 1.176 ns bound). Two causes show
in the reports:

- The register file is spread over the whole die. Its 8,310 cells sit in every 50 um column of
  the core, 4,356 of them in macro channel 1, because each channel's counters, log and base are
  pulled toward that channel's pipeline registers. Its read selection and reset nets then cross
  partitions.
- The router puts long two-pin nets on M2 and M3 with detours. u_regs/net12314 joins pins 117 um
  apart with 81.8 fF of wire, dropping to M2 and M3 several times, while M6 and M7 stay 89% and 97%
  free. It is not resistance-aware by default.

The clock reads worse as well: the register file's launching flops see up to 1,101 ps of insertion
where the clock-tree estimate on M5 gave about 780 ps. The clock nets' global routes have not been
examined yet.

We started detailed routing on this database anyway, so that the first full pass has a routed top
and a GDS whose every miss is known. The next run needs the register file fenced into the west strip
with the buffers that repair adds to its nets joined to the fence, resistance-aware global routing,
and repair at global route, before detailed routing.

Detailed route
==============

Detailed routing of top-6 ran the router's 64 iterations in 4 hours 14 minutes (8 threads, 22 GB)
and ended with 147 violations, none of them in the signal routing::

  [INFO DRT-0198] Complete detail routing.
  Total wire length = 941652 um.
  [INFO DRT-0199]   Number of violations = 147.

Every one is a "Rect Only" violation on M5 (129) or M4 (18) on the clock trunk's nets
(clock_trunk_quarter1, clock_trunk_quarter0, clock_trunk_centre, clock_trunk_cache_centre and the
channel hops). Those nets carry the trunk's non-default rule at double width, which is the likely cause: the
technology rule behind "Rect Only" has not been traced yet. The next run keeps the double width on
M6 and M7, where the hops run, and leaves M4 and M5 at the default width. The violation count was still moving between 126 and 239 in the last iterations.

The flow then wrote the final database, netlist, SPEF and the GDS with the partitions' layouts merged
(``make final-top``'s stages, 6 minutes). The picture (``runs/top_routed.png``, cells by density) is
drawn from the routed database by ``scripts/layout_picture.py``.

Sign-off of top-6
=================

The sign-off's netlist reader stopped on top-6's final database at once::

  ERROR: Cannot add cell `\clock_cache_bank0' because a signal with the same name was already created

The trunk and balance scripts named each buffer's output net after the buffer, which a Verilog
module cannot hold. The scripts now name the nets ``<buffer>_out`` (and ``<prefix>_net<n>`` in the pad
chains). For a full run on top-6 itself, 126 such nets were renamed in a copy of its final database
by a probe script outside the flow (the layout is unchanged); every top-6 figure below comes from
that copy, the run top-6r. It ran every check (``signoff run signoff/iecc.toml -j 6 --record``, 114
minutes) and ended ``SIGNOFF FAIL``, with the partition views and GDS of chan-6:

- passed: lock, design, bench (17 of 17), coverage, mutants, goals; and, with nothing failing under
  their old pending rows, gatesim, equiv, rtl, placement, macros, grid, antenna, power, lvs, corners,
  parasitics, sdc and record (those rows are removed). structure and crossings passed in a run of
  their own (``--only structure,crossings``) once the ``[[allow]]`` entries for the unread APB inputs
  and the ``[[crossing]]`` entries for the APB handshake, its held data and the resets were added.
- slack: setup -1.563 ns at SS (u_regs/fail_addr_q[0] to u_regs/ack_rdata[0]; 1,959 of 24,526
  endpoints), hold -0.216 ns at SS and -0.237 ns at FF (363 and 611 endpoints), recovery -0.228 ns
  (mrst_n to u_port_rst_sync6), pulse width -0.139 ns at err_fail_addr_q[276]/CLK, and scan_out[18]
  0.504 ns late at SS.
- electrical: 2,429 pins over the 320 ps slew limit at SS (worst u_regs/place12314/A, 1.208 ns) and
  15 over capacitance (u_regs/_10909_/Y, 42.25 fF against 23.04).
- clocks: port registers up to 0.289 ns from their mean (u_clock_ctrl/chan_enable[0]) against
  0.0588 ns, clock slew up to 645.6 ps at TT (err_fail_addr_q[276]/CLK), and 0.600 ns of port skew
  in shift.
- routing: the 147 router violations on the trunk (M5 129, M4 18).
- drc (325 of 1,624 windows, as the tool draws them): 145 markers in six rules, all on the trunk's
  double-width wires: width at an even multiple of the minimum (M4.W.3 38, M5.W.3 19, M6.W.3 16,
  M7.W.3 28) and bends (M4.AUX.3 6, M5.AUX.3 38). The kit's width table on M6 and M7 allows 0.032,
  0.16, 0.288, 0.416 and 0.544 um, so the 0.064 um rule was never legal.
- ir: 10.9% on VDD and 8.5% on VSS against 2%, worst at the centre of u_chan7 and u_chan5.
- exceptions and constrained: the two false paths for the scan links between mclk and pclk match no
  path in sign-off's flat netlist, and the crossings they were meant for (to u_apb/prdata_q[30]/SI
  and mrst_pipe_q/SI) have no bound. Sign-off wants such a crossing bounded by set_max_delay
  -ignore_clock_latency.
- levels: the partition's run of chan-6 is OPEN. size: 65,017 synthesized cells, 60,991 besides
  buffers and ties, against 51,000.

The IR drop deserves a note. The voltage file gives each partition one node, at its centre on M1
(``u_chan7, VDD, M1, 531.15, 144.45``), which suggests that the solver applies a partition's whole
current (30 mA) at that one point, while its supply pins are 16 M5 straps per rail over its full
height, crossed by the top's M6 straps every 5.4 um (816 V5 and 204 V6 cuts over u_chan7). How the
solver attaches a hardened block's current has not been confirmed, so the figure stands as a miss.
The top's own cells also drop: 6.9% at the west strip's mid-height, 30 um from the nearest bump
column of the old array. ``flow/bumps.py`` now sets the pads flush with the core's edges (15 x 8
bumps at 38.4 x 38.7 um, the first column over the west strip); on top-6r's database the drop fell
to 8.6% on VDD and 7.9% on VSS (``--only ir``), with the worst top cells at 6.6%. The grid itself
(M7 straps of 0.544 um every 10.8 um per rail) is the next thing to strengthen.

The drop was then solved again outside sign-off (``make ir-spread``, ``scripts/ir_spread.py``). The
solver's own network of top-6r, written by ``write_pg_spice`` from the same layout with the run's
layer resistances, sources and instance power, links each partition's node to its 16 M5 supply pins
only at y = 144.45 um, so a partition's 30 mA enter the grid along one row. Solved as sign-off
solves it, the network gives sign-off's figures (10.9236% and 8.4973% against 10.924% and 8.4973%).
With each partition's current shared evenly among the 832 nodes of its M5 pins it gives 5.00% on
VDD (35.0 mV at bank 3's tag SRAM, whose current the solver also joins at one node) and 5.77% on
VSS, still well over 2%. Breaking the VDD figure down by layer, the M7 nodes alone reach 31.9 mV, so
the grid above the cells is short, not only the model. Trials on the same network (conductances
scaled, not a layout) read:

.. list-table::
   :header-rows: 1

   * - change to top-6r's network (VDD, partitions spread)
     - worst drop
   * - none, one feed point per strap at each pad's centre
     - 35.0 mV (5.00%)
   * - feed points along the 16 um of strap under each pad
     - 26.1 mV (3.73%)
   * - and M7 twice as conductive
     - 23.9 mV (3.41%)
   * - and M6 twice as conductive instead
     - 20.4 mV (2.91%)
   * - and M6 and M7 both twice as conductive
     - 18.8 mV (2.69%); cells 10.8 mV (1.55%), the rest at SRAM nodes

``flow/bumps.py`` now gives a feed point every micron along each strap under a pad. The grid needs
about twice the M6 and M7 metal outside the partitions, where M6 is not the only horizontal layer,
before the top can meet 2%; that is not in top-8.

The scan chains of top-6r's final netlist shift through all 36 chains (``make scan-sim-top`` on
sign-off's netlist, with the chain lists of top-5 and chan-6: 36 passed, 0 failed).

Run top-7
=========

top-7 is ``make`` from synthesis at commit fbaa306 and 0e2d3e4 (the changed functional SDC re-made
the top's synthesis key), with the partition views of chan-6:

- the register file fenced into the west strip for global placement (``flow/iecc/fence.tcl``):
  7,890 cells (1,047 um2) in 1,594 um2 of rows, with a gap at mid-height for the root, the APB slave
  and the port cells. The first try, with the fence cut into bands and kept through legalization,
  stopped in the clock-tree stage's legalization on one clock buffer
  (``DPL-0036 ... clkbuf_leaf_9_clock_ungated_root_out``): the legalizer keeps every cell outside
  the group out of an exclusive region, and the tree's buffers join no group. The fence is now
  released before legalization. Global placement converged (no GPL-0998), 7,615 of u_regs' 8,556
  cells stayed in the strip, and the rest are repeaters on its nets to the channels;
- trunk nets named apart from their buffers, the trunk's rule without M4 and M5, and in the global
  route stage its widths back at the layers' own (double spacing kept);
- resistance-aware global routing.

At the clock-tree stage (placement parasitics, SS) setup repair ended at -54.8 ps, worst on
u_chan7/rst_n, from -290.8 ps before repair; the read selection of the register file is no longer
among the worst paths. The tree's regions were balanced to 759.5 to 783.8 ps with 165 pad buffers.

Global routing did not converge. Over 30 congestion iterations the overflow stayed between 574 and
1,116, 85 to 94% of it horizontal over partition 0 (x below 50 um), and the router then began new
rounds of 30, each after dropping one clock net's non-default rule (GRT-0273). The run was stopped
after 53 minutes, before any timing at global route. The cause is the fence itself: 867 nets now
cross partition 0 between the west strip and the rest of the die (509 of them from u_regs), against
193 in top-6, and over a partition the top has only M6 for horizontal wires, 3 tracks per gcell
as the congestion report gives it. Detailed routing was not started.

What the next top run needs: horizontal capacity over partition 0 (fewer M6 straps over the
partitions, whose own M5 grid carries their current, and a smaller adjustment there), or a register
file that does not send 500 nets across it; and the scan links bounded instead of false.

A closer look at top-7's clock-tree database found two causes that the run above did not name.
Probe routes of that database (two congestion iterations, no timing) showed that the router gives
M6 only 4 tracks a gcell of 0.57 um over a partition, and the 10% reserve rounded that down to 3: the
overflow was 7,859 with the reserve and 6,026 without it (M6 is the only horizontal layer over a
partition). And 260 cells of bank 0's writeback and data port had spilled from macro channel 0 into
the open gap of the west strip, so 80 of bank 0's nets crossed partition 0 too. top-8 therefore fences
the gap as well and keeps no reserve on M6 and M7. A probe route of top-8's global placement with
both changes overflowed in 936 gcells, against 6,140 with the 10% reserve on the same placement.

Run top-8
=========

top-8 is ``make`` from synthesis at commits bfc69ac and fc018ef, the first top run with chan-7's
views. Against top-7 it fences the west strip's gap for the root muxes, the APB slave and the reset
synchronizers, keeps no reserve on M6 and M7, bounds the scan links between mclk and pclk with
set_max_delay, puts the 608 channel pipeline registers beside their partition pins after global
placement, and pads the APB clock's tree with the other branches.

The clock-tree stage took 8 minutes (top-7: 61). Its region means came out at 722.2 to 759.2 ps
with 163 pad buffers, setup repair ended at -92.7 ps (u_bank1/u_lines/valid[31]/SI), and hold repair
inserted 10,432 buffers, most of them on scan hops between clock regions.

Global routing converged much further than in top-7 but not to zero::

  iteration      5      10     15     20     25    end (after one GRT-0273 round)
  overflow   2,201   1,909  1,307    909    865    214

It took 41.5 minutes. What remained sat in the west strip just north of its gap (x below 10 um,
y 160 to 200 um, vertical), beside the 159 west pins that the floorplan packed 0.192 um apart into
31 um of the edge. The stage's own estimate then read -966.7 ps of setup, -262.5 ps of hold and slews
up to 1.87 ns on the register file's nets in the strip, which had been routed around the crowding.
top-8 was not detail-routed.

Run top-9
=========

top-9 is top-8 with the west pins 0.768 um apart (``flow/iecc/floorplan.tcl``), so that they take
about 120 um of the edge, and with the pipeline registers' search for their partition pin running
through chains of buffers (two registers of top-9's first placement sat behind two buffers, and the
hook stopped on them, as it must when a register has no pin). At the clock-tree stage setup ended at
-45.9 ps (u_bank1/u_lines/dirty[16]/SI) with region means of 724.9 to 761.7 ps and 177 pad buffers,
and hold repair closed every endpoint with 7,921 buffers (+0.029 ns). Global routing overflowed 333
gcells at its fifth iteration, against 2,201 in top-8, and ended with no overflow after 6 minutes.
At the end of the stage (global-route parasitics) setup read -40.5 ps (TNS -0.49 ns) and hold
+1.5 ps; the worst path with placement parasitics runs from bank 7's busy flag (u_bank7/cb_mem_busy)
across the die to the register file's base write (u_regs/chan_base[202]), one cycle with no register
between, and the bank's clock 311 ps later than the register file's. A few slews remained over
320 ps, the worst 569 ps on the cache gate's enable.

Detailed routing took 74 minutes over its 24 iterations::

  iteration     0      1      2    3   4   5   6   7 ... 23
  violations 20,720  2,544  1,747  22   7   3   3   1 ...  1

and left one M2 spacing violation at a pin of bank 3's tag SRAM (u_bank3/tag_rdata[33]); the
antenna check found no violation. The port-buffer ECO then put a buffer on scan_in[32], the one
port that met logic directly, and routed again to no violation at all (its five iterations took 35
minutes, the first two over the whole die).

The new repair stage (``flow/eco_repair.tcl``) extracted the routed design and read, at SS with
both corners' libraries::

  setup WNS +13.03 ps, TNS 0; hold WNS -47.38 ps, TNS -76.3 ps
  slew: 53 pins over 320 ps, worst 474.8 ps on u_gate_cache/u_icg/ENA, most in bank 4's miss buffer

It then stopped on its first repair (``EST-0104 inconsistent parasitics state``), because the
extracted parasitics had been read over the placement estimate. The stage now repairs on placement
estimates and reads the result on a new extraction, and it leaves setup alone: on these wires setup
meets, while the placement estimate reads the cross-die path above 198 ps short.

The second try inserted 139 buffers for 127 slew misses and 4,998 hold buffers: on the estimate, with
the flow's 15 ps margin, 5,446 endpoints missed hold. Its detailed route then began at 2.6 million
violations (iteration 0, 30 minutes), as the first try of the stage had on top-6r's database, and
was stopped. Both sessions had extracted the design before the route, which the port-buffer ECO,
routing the same database clean, does not. In the third try the estimate, read before the repair,
gave setup -198.3 ps and hold -182.0 ps (TNS -32.0 ns) where the extraction gives +13.0 ps and
-47.4 ps, so the stage now repairs slew and capacitance only, extracts only after the database is
written, and leaves the last hold misses to a repair on extracted parasitics. Made before the
incremental global route had begun, its estimate stopped repair_design with EST-0104 once more; made
after it, the repair mended 127 slew misses with 139 buffers and 31 resized cells, and 315 nets went
back to the router, whose first iteration ended at about 2,600 violations and the second fell below
1,700 halfway, a normal start. That route had not ended when the session stopped, so the repaired
top has no final database and no sign-off yet.

Run top-9e is the port-buffer ECO's database taken straight to the final stage and GDS, without the
repair stage, so that a full sign-off could start while the repair routes; its figures stand for
top-9 before repair.

Sign-off of top-9e
==================

``signoff run signoff/iecc.toml -j 7 --record`` on top-9e (64 minutes) ends ``SIGNOFF FAIL``, with
the partition's views, GDS and PASS report of chan-7. The checks routing, drc, constrained,
exceptions and levels fail only because nothing fails under their pending rows any more, which are
now removed: the router's violations and the DRC markers of the trunk are gone (0 judged markers
in the 325 windows that the deck ran), both scan links are bounded, every exception matches a path
and the partition's run passes. What is still open:

- slack: setup meets in every mode and corner (+12.8 ps at SS). Hold misses by 47.4 ps at SS on 3
  endpoints (cfg_base_q[0] to u_regs/chan_enable[5]/SI, a scan hop back to the register file) and by
  23.5 ps at FF on 12 (ctl_wake[3] to u_clock_ctrl/pm_sleep_req[3]). In shift, removal misses by
  171.8 ps (mrst_n to u_mrst_sync, 8 of 20) and hold by 137.2 ps (27 endpoints, from scan_in[32]);
  the flow's constraints time the functional mode only, so no stage repairs shift hold.
- electrical: 116 pins over the 320 ps slew limit at SS (worst 474.8 ps, u_gate_cache/u_icg/ENA),
  most on the high-fanout nets of bank 4's miss buffer; capacitance passes.
- clocks: clock slew up to 134.0 ps at TT against 60 ps (105 of 9,191 pins); port skew, which missed
  by 0.23 ns in top-6r, now passes in both modes.
- ir: 6.79% on VDD and 6.18% on VSS against 2% (top-6r: 10.9% and 8.5%), with the feed points along
  the straps. ``make ir-spread`` gives 3.93% and 3.63% with the partitions' current spread, and
  agrees with sign-off to the last digit when solved as sign-off solves it.
- size: 60,991 cells against 51,000.

The tool's last line and its timing items, shortened::

  fail hold/func/SS: -0.047379 ns (at least 0), cfg_base_q[0]$_DFF_P_/QN to u_regs/chan_enable[5]$_SDFFE_PN0P_/SI; 3 of 24524 endpoints miss
  fail hold/func/FF: -0.023509 ns (at least 0), ctl_wake[3] to u_clock_ctrl/pm_sleep_req[3]$_SDFF_PN0_/D; 12 of 24524 endpoints miss
  fail removal/shift/SS: -0.17183 ns (at least 0), mrst_n to u_mrst_sync/meta_q$_DFF_PN0_/RESETN; 8 of 20 endpoints miss
  fail hold/shift/SS: -0.13723 ns (at least 0), scan_in[32] to u_apb/prdata_q[26]$_DFFE_PP_/SI; 27 of 24526 endpoints miss
  fail drop/VDD: 6.7876 % (at most 2), 47.5 mV at u_chan7 (531.15, 144.45)
  SIGNOFF FAIL iecc (not signed off): 19 passed; failed: routing, drc, constrained, exceptions, levels;
    open: size, ir, slack, clocks, electrical

``make check-targets`` on this run passes utilization, channels, SLVT (0%) and the bench bounds, and
fails the IR sums (VDD 0.28% + 6.79% = 7.06%, VSS 0.25% + 6.18% = 6.42%, against 3%). Flat timing,
the clock report and the scan shift simulation were not run on top-9e.

Flat timing of top-6r
=====================

``make flat-timing`` on the sign-off runs of top-6r and chan-6 (both levels' final netlists, each
partition copy with the partition's SPEF under its instance, 4 threads, 35 minutes). The first try
lost the SPEF names: sign-off's SPEF writes the flat names with | as the divider, and OpenSTA found
none of them (10,577,854 names not found, 605,475 loaded drivers without parasitics), and no fast
corner was timed because the kit ships two SIMPLE RVT FF libraries. With both fixed in
``scripts/flat_timing.py`` every driver is annotated::

  mode   corner  setup WNS   setup TNS  failing  hold WNS   hold TNS  failing  result
  func   slow      -1562.6  -1163060.8     4626    -230.5   -27624.4      392  FAIL
  func   fast       -912.1    -51075.9      494    -243.9   -44090.1      968  FAIL
  shift  slow       4104.2         0.0        0    -638.3   -64273.4      469  FAIL
  shift  fast       4299.4         0.0        0    -376.8   -67805.5     1045  FAIL

Setup at SS equals sign-off's worst path (the register file's read selection). Hold in shift is
worse flat than sign-off saw at the top, which times the partitions by their views.

``make check-targets`` on the same runs (top-6r with chan-6) passes the partition's starting
utilization (61.96%), the west strip (9.72 um) and plain channels (6.46 um), the SLVT share (0 of
79,661 cells at the top, 0 of 68,861 in the partition) and the bench's wake (2 cycles) and hit-read
(4 cycles) bounds, and fails the IR split: 0.25% + 10.92% = 11.18% on VDD and 0.27% + 8.50% = 8.76%
on VSS, against 3%.

Clock report of top-6r
======================

``make clock-report`` on top-6r with chan-6 (flat, with the partitions' SPEF under each copy). Its
first run lost the SPEF names as flat timing had (10,577,854 not found at each corner); with the same
escaped copies every name was found. At SS (FF in brackets):

- insertion up to 1,056.9 ps (757.5) at u_clock_ctrl/chan_enable[0]/CLK, against 590 ps: a miss;
- skew over the block 442.5 ps (367.5), 543.1 to 985.6 ps, against 100 ps, and over the top's own
  9,127 sinks the same; inside each partition 28.8 ps (28.1), against 80 ps;
- trunk arrivals at the nine gates 264.8 to 288.9 ps, a spread of 24.1 ps (21.1), against 25 ps;
- every gate enable meets clock-gating setup and hold at both corners (the least, 56.3 ps of setup
  at u_gate_chan6 at SS);
- the top's port registers up to +289.3 ps (+266.2) from their level's mean, against 30 ps; the
  partitions' within 15.7 ps.

Clock-path slew is not checked by the script, because no SDC sets a clock-path max transition.

Runs top-10 to top-12
=====================

The build folder was empty at the start of these runs, so the partition was built again from a clean
checkout first (``make final-chan abstract-chan``, 63 minutes to its views, inputs unchanged since
chan-7). Its full sign-off run ends ``SIGNOFF PASS`` with chan-7's figures: setup +15.7 ps at SS,
hold +6.7 ps at FF, 9,191.1 um2 of cells, 21.1 mW; its clock latency file reads 205.6 to 238.9 ps
(mean 223.7 ps, against chan-7's 223.5 ps).

top-10 is ``make grt-top`` at commit 1be3553, with these changes against top-9:

- the M7 supply straps at twice the density (every 5.4 um a pair, VDD and VSS 2.7 um apart), which
  doubles the sign-off feed points to 2,548 on VDD and 2,700 on VSS (``flow/bumps.py``);
- slew and capacitance repair after the tree and the padding (``flow/iecc/clock_balance.tcl``): it
  found 137 slew misses and put 186 buffers on 130 nets, among them the cache gate's enable, which
  had reached 569 ps at top-9's global route because the gate is placed after the flow's own repair;
- the last buffer of each pad chain a BUFx12f, so that a padded branch's tree keeps a strong driver;
- the repair stage reworked (below), and the shift mode's resets bounded as asynchronous inputs.

Its clock-tree stage took 6.3 minutes: region means 726.4 to 750.7 ps with 190 pad buffers, setup
repair to -63.8 ps on placement parasitics, and 9,794 hold buffers. Global routing converged to no
overflow (7 gcells still overflowed at its tenth iteration) with setup at -35.9 ps (TNS -0.22 ns) and
hold at -8.7 ps on global-route parasitics, so the denser M7 grid cost no routability. A probe of the
clock-tree database (placement parasitics, SS) then found 3,556 register clock pins over 40 ps of
slew, the worst 198.4 ps: the builder had kept its groups of up to 30 sinks but not their 40 um
diameter, and the banks' leaf nets spanned up to 146 um of their macro channel
(``clknet_leaf_26_clock_cache_bank0_out_regs``, y from 107.3 to 253.4 um). top-10 was not routed in
detail.

top-11 (commit 47bd281) builds the trees with groups of up to 12 sinks within 20 um, from top-10's
placement. The probe then read 359 pins over 40 ps, the worst 167.7 ps, now on the ungated taps'
leaves, whose few sinks lie far apart: ``u_port_rst_sync0`` shares a leaf of 7 sinks spread over
80 x 70 um. Global routing ended with no overflow, setup -29.7 ps (TNS -0.13 ns), hold -7.3 ps.

top-12 (commit d4af25d) adds to top-11 a twin buffer for every leaf whose sinks span more than 40 um
(half perimeter), fed from the leaf buffer's own input and driving the half of the sinks away from
it: 87 twins. On top-11's clock-tree database the same step brought the worst clock-pin slew to
80.3 ps at SS and the pins over 40 ps to 196. The region means came out at 728.8 to 750.7 ps with 187
pad buffers, and 10,207 hold buffers went in. Global routing ended with no overflow, setup -30.0 ps
(TNS -0.16 ns) and hold -8.9 ps, but with data slews up to 1,046.7 ps on global-route parasitics,
the worst on the long net from the pipeline register ``err_fail_addr_q[19]`` (x = 80 um) to the
register file's inverter in the west strip (x = 6 um); the repair stage on the routed design's own
extraction is meant for these. top-11's detailed route was stopped in its first iteration, and
top-12 went on to detailed routing.

top-12's detailed route took 48.8 minutes and ended at no violation after 9 iterations::

  iteration     0      1      2    3   4   5  6  7  8
  violations 22,910  3,209  2,386  220  20  18  4  4  0

with no antenna violation. Its repair stage (commit 9a5f3f2, the port buffers in the same stage)
read the routed design's extraction with the flow's constraints and scan_clk (SS, both corners)::

  setup WNS -341.9 ps, TNS -0.65 ns; hold WNS -160.7 ps, TNS -0.34 ns
  slew up to 899.9 ps (_0938_/A, the net from err_fail_addr_q[19] to the west strip)

With the flow's constraints alone (a probe on the same SPEF) setup reads -36.7 ps, worst from the
register file's u_regs/flush_start[7] across the die to bank 7's tag SRAM (``ce_in``), whose clock
arrives 276 ps before the launching flop's, and hold -41.6 ps (u_regs/chan_enable[7]/SI). The
-341.9 ps path runs through a scan lockup latch (``scan_lockup_0_1868`` into bank 1's miss buffer)
whose time borrowed from its D side the session computes with scan_clk's 2 ns input budget, though
the two clocks are declared exclusive: a figure of the merged constraints, not of either mode. The
stage found scan_in[32] without a buffer and put one in, mended 548 slew and 3 capacitance misses
(406 buffers, 121 resized cells) and put in 191 hold buffers for 156 endpoints, leaving -8.3 ps at
u_chan1/fab_rsp_ready (RSZ-0064) on the estimate of the new wires. Its incremental detailed route
(1,336 nets) then stopped 12 minutes in::

  [ERROR DRT-1231] Pin u_bank6/u_miss_buffer/g_entry\[0\].u_entry/waiter_word\[3\]$_DFFE_PP_/SE does not have access point

The stage now runs again in that case with every signal net's wires destroyed and the global route's
guides kept (``IECC_ECO_FULL_REROUTE``), which top-12 then took: 91,893 nets routed again.

That reroute converged slowly (the stage's own detailed route has no iteration limit) and was
stopped with the session, at 5 violations, so top-12 has no repaired database::

  iteration     0      1      2      3    4    5    6    7    8    9   10   11   12   13   14
  violations 24,094  4,512  3,429  1,069  905  656  655  655  630  492  401  357  197  147  147
  iteration    15   16   17   18   19   20   21   22   23   24   25   26
  violations   70   63   61    9    9    8    7    7    5    5    5    5

Run top-12e and its timing sign-off
===================================

top-12e is top-12's routed database (no repair stage) taken straight to the final stage and GDS, as
top-9e was, so that its timing could be signed off while the repair reroutes:
``signoff run signoff/iecc.toml -j 8 --only timing`` (the timing group only; drc, lvs, the benches,
power and ir were not run on it). Its lines, shortened::

  fail setup/func/SS: -0.036742 ns, u_regs/flush_start[7]$_SDFF_PN0_/QN to u_bank7/u_tag_ram/u_ram/ce_in; 28 of 24528 endpoints miss, by 0.3039 ns in all
  fail hold/func/SS: -0.041548 ns, cfg_base_q[0]$_DFF_P_/QN to u_regs/chan_enable[7]$_SDFFE_PN0P_/SI; 2 of 24524 endpoints miss
  fail hold/func/TT: -0.025149 ns, mrst_pipe_q$_DFF_P_/QN to u_regs/corr_count_q[23]$_SDFFE_PP0P_/SI; 2 of 24524 endpoints miss
  fail hold/func/FF: -0.017132 ns, mrst_pipe_q$_DFF_P_/QN to u_regs/corr_count_q[23]$_SDFFE_PP0P_/SI; 14 of 24524 endpoints miss
  fail hold/shift/SS: -0.16218 ns, scan_in[32] to u_apb/prdata_q[20]$_DFFE_PP_/SI; 5 of 24526 endpoints miss
  fail hold/shift/FF: -0.073886 ns, scan_in[32] to u_apb/prdata_q[20]$_DFFE_PP_/SI; 27 of 24526 endpoints miss
  fail slew/func/SS: 232 pins over; worst _0938_/A 0.8999 ns (at most 0.32)
  fail capacitance/func/SS: 2 pins over; worst err_fail_addr_q[19]$_DFF_P_/QN 57.3 fF (at most 46.08)
  PASS parasitics, corners

The shift removal miss of top-9e (mrst_n, -171.8 ps) is gone with the resets bounded as asynchronous
inputs. Setup now misses by 36.7 ps on a path that top-9 met: the register file's flush start
crosses the die to bank 7's tag SRAM, whose clock pin hangs on a two-buffer macro branch of the bank
tree and so sees the clock 276 ps before the bank's flops. The slew and capacitance misses are the
long nets from the pipeline registers beside the partitions back to the register file in the west
strip, driven by a scan flop's QN. These are what the repair stage reads on the extraction (it found
the same 548 slew and 3 capacitance misses), and its run on top-12 had not ended at the stop.

The clocks check then passed every item (clock-pin slew at most 46.2 ps at TT against 60 ps, where
top-9e read 134.0 ps; port skew 55.8 ps) and failed only on its pending row, under which nothing
fails any more (now removed); sdc, constrained and exceptions pass. The run ends::

  SIGNOFF FAIL iecc (not signed off): 5 passed; failed: clocks; open: slack, electrical; not run: lock, design, bench, ...

Full sign-off of top-12e
========================

With the timing group known, the whole of ``signoff run signoff/iecc.toml -j 6 --record`` ran on
top-12e (57 minutes), with chan-7's views, GDS and PASS report. It ends::

  SIGNOFF FAIL iecc (not signed off): 24 passed; failed: clocks; open: size, ir, slack, electrical

clocks fails only on its pending row, which the run read before the row was removed (every item
passes, as in the timing run). drc passes (0 judged markers in 325 of the 1,624 windows), and so do
lvs, routing, macros, gatesim, bench, coverage, mutants, power (263.8 mW), rtl and equiv. slack and
electrical are the timing run's figures. IR drop, solved again on the denser M7 grid, is 4.44% on
VDD and 4.57% on VSS against 2% (top-9e: 6.79% and 6.18%); the worst node still lies on the
partitions' centre row (31.1 mV at u_chan0, y = 144.45 um), as the tool: row describes. size is
unchanged (60,991 cells against 51,000).

The project's own scripts on the same run, with chan-7:

- ``make flat-timing`` (24 minutes)::

    mode   corner  setup WNS   setup TNS  failing  hold WNS   hold TNS  failing  result
    func   slow        -36.7     -1559.4      188     -41.5      -81.8        2  FAIL
    func   fast        224.8         0.0        0     -17.1      -45.2       10  FAIL
    shift  slow       4444.4         0.0        0    -160.1     -283.4        5  FAIL
    shift  fast       4636.9         0.0        0     -60.0     -279.6       24  FAIL

  The worst paths equal sign-off's. Flat, 160 more endpoints miss setup at SS than sign-off
  counted, by up to 22.2 ps: inputs such as fab_rsp_ready[7] into a partition, whose port budget
  counts from a partition flop chosen as the flat mean (u_chan6/u_read_tracker/read_sel[29], 697.2 ps)
  while the top times them against the partition's view.
- ``make clock-report``: insertion up to 779.5 ps at SS (u_regs/fail_addr_q[231]) against 590 ps,
  476.7 ps at FF; block skew 193.9 ps at SS and 115.9 ps at FF against 100 ps, the same over the
  top's own 9,127 sinks against 80 ps; 29.7 ps inside each partition; trunk arrivals at the nine
  gates 263.8 to 286.7 ps (spread 22.9 ps, 3.9 ps at FF) against 25 ps; every gate enable meets
  with at least 341.9 ps; the top's port registers up to +47.0 ps from their mean
  (u_port_rst_sync0/sync_q) against 30 ps, the partitions' within 14.8 ps. top-6r had read
  1,056.9 ps, 442.5 ps and +289.3 ps.
- ``make check-targets``: utilization, channels, SLVT (0 of 83,100 cells at the top) and the bench
  bounds pass; the IR sums fail (VDD 0.28% + 4.44% = 4.72%, VSS 0.25% + 4.57% = 4.82%, against 3%).
- ``make ir-spread``: 3.15% on VDD and 3.01% on VSS with the partitions' current spread (top-9e
  3.93% and 3.63%), and sign-off's 4.442% and 4.568% when solved as sign-off solves it. The denser
  M7 straps gained 0.8 points, and 2% still needs more metal.
- ``make scan-sim-top``: all 36 chains shift (36 passed, 0 failed) with mrst_n and presetn pulsed
  twice during the shift, once released at a rising scan_clk edge and once between edges. With
  ``--reset-flop 0`` (a bad input: u_regs/chan_base[85] in chain scan_in[32] is made a scan flop
  that mrst_n clears) the same run fails that chain (5 wrong bits, first at cycle 3729), so the
  pulses do reach the chains' cells and stand as the test of the shift exception on the resets.

Runs top-13 and top-13b
=======================

top-13 starts from top-12's placement (the placement repair is now a stage of its own, so that a
change to the tree's scripts reruns only the tree) with two pad buffers ahead of each SRAM's clock
pin. On top-12e the SRAMs' clocks arrived at 573.6 to 594.1 ps at SS, about 150 ps ahead of their
banks' flops, and the only setup miss was the register file's flush start into bank 7's tag SRAM
(ce_in, -36.7 ps), while the SRAMs' outputs kept at least 464.7 ps of setup slack and their inputs
at least 86.7 ps of hold slack (43.5 ps at FF). At the clock-tree stage (placement estimate) the
pads moved the SRAM clocks from about 870 to 940 ps, the SRAM inputs' setup slack up by 60 to 70 ps
and their hold slack down to 6 to 19 ps, which the tree stage's hold repair then covered (10,372 hold
buffers, against 10,207 on top-12). Branch means after padding are 728.8 to 750.7 ps, as on top-12.

Global routing again has no overflow, with setup -32.1 ps (TNS -0.15 ns) and hold -9.2 ps on the
global routes. top-13 then repaired slew and capacitance on the global routes, to spare the stage
after detailed routing its 490 rerouted nets. It was stopped unfinished after 65 minutes: with
global-route parasitics, each buffer it puts in makes the router update the dirty routes, and a
stack sample showed FastRoute's congestion update over the whole grid under every repeater. That
repair is now off (``TOP_GRT_REPAIR = 0``).

top-13b is top-13's clock-tree database with the repair left to the stage after routing (commit
6b960d4 with ``TOP_GRT_REPAIR=0``, the default from c883da9). Its detailed route took 54 minutes to
0 violations (22,585, 3,204, 2,557, 147, 2, 0 over six iterations). On the routed extraction the
repair stage read hold -159.2 ps (shift, scan_in[32]) and the merged constraints' spurious latch path
(-343.4 ps), put a buffer on scan_in[32], mended 560 slew and 1 capacitance misses (426 buffers, 120
resized cells) and 162 hold endpoints (213 buffers, -8.2 ps left at u_chan4/fab_rsp_ready, RSZ-0064),
and routed 1,403 nets again globally (760 cells new, resized or moved). The incremental global route
took about 23 minutes.

Its first ECO detailed route went 15,811 and 4,029 violations over two iterations and then stopped::

  [ERROR DRT-1231] Pin u_bank4/u_miss_buffer/overlay_check\[7\]$_DFFE_PP_/SI does not have access point

The flop's SI net had a new hold buffer, and a probe of both databases found the same neighbours
within 2 um and one row before and after the repair, so the stage's retry, which destroyed only the
named cell's own nets, was stopped by hand in its first minute. The retry now clears the wires of
every cell within 3 um of a named cell, in its row and the rows above and below, clock nets aside
(commit 7b20b3b; 102 nets around this flop), and top-13b's route was continued by hand from the
repaired database with that script (attempt 2b). It passed the iteration where the first attempt
stopped, but converges slowly::

  iteration     0      1      2      3      4      5      6      7      8      9     10
  violations 16,007  3,984  3,341  2,892  2,835  2,737  2,615  2,531  2,427  2,244  2,205

It was stopped there after 1 hour 42 minutes, to give its memory to top-13h below, so top-13b has
no repaired database.

The new cells sit mostly where routing is densest: of the 640 that the repair put in, 172 are in
the west strip (x below 10 um, the register file) and 192 in macro channel 0 (x 60 to 90 um), so
the slow convergence is most likely the register file's strip, where the slew misses are.

Run top-13e and its timing sign-off
===================================

top-13e is top-13b's routed database (no repair stage) taken straight to the final stage and GDS,
as top-12e was, to read the SRAM clock pads at sign-off while the repair reroutes:
``signoff run signoff/iecc.toml -j 4 --only timing``. Setup now misses on one endpoint only, by
4.1 ps, a path inside bank 1 (flush_busy through the line and writeback logic back to itself, 1.12
ns of logic), where top-12e missed on 28 endpoints into bank 7's tag SRAM by up to 36.7 ps. Hold is
unchanged, as no repair ran::

  fail setup/func/SS: -0.004126 ns, u_bank1/u_flush/flush_busy$_SDFF_PN0_/QN to u_bank1/u_flush/flush_busy$_SDFF_PN0_/D; 1 of 24528 endpoints miss
  fail hold/func/SS: -0.040285 ns, cfg_base_q[0]$_DFF_P_/QN to u_regs/chan_enable[7]$_SDFFE_PN0P_/SI; 2 of 24524 endpoints miss
  fail hold/func/FF: -0.015668 ns, cfg_base_q[0]$_DFF_P_/QN to u_regs/chan_enable[7]$_SDFFE_PN0P_/SI; 19 of 24524 endpoints miss
  fail hold/shift/SS: -0.161 ns, scan_in[32] to u_apb/prdata_q[20]$_DFFE_PP_/SI; 5 of 24526 endpoints miss
  fail slew/func/SS: 228 pins over; worst u_regs/_13154_/A1 0.6938 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[32]
  PASS clocks 13 of 13, parasitics, corners, sdc, constrained, exceptions

Capacitance now passes. The repair stage puts in the scan_in[32] buffer and mends slew and hold,
and its setup margin of zero keeps it from making setup worse, but it does not repair setup.

Run top-13h
===========

top-13h is top-13b's route through the repair stage with hold and port buffers alone
(``TOP_ECO_REPAIR_DESIGN=0``, commit 8fe272f, 6 threads), run by hand with the stage's own steps
while top-13b's reroute held the other eight cores. Hold-only repair is now the stage's default,
and ``make final-top`` runs the same steps with eight threads, so a rebuild need not repeat
top-13h's figures to the picosecond. The repair read the same extraction, put a
buffer on scan_in[32] and 209 hold buffers for 158 endpoints (-8.2 ps left at
u_chan4/fab_rsp_ready, RSZ-0064), and changed 210 cells and 400 nets, against 760 and 1,403. Its
incremental detailed route ran through without a stop and converged in seven iterations (about 50
minutes)::

  iteration     0     1     2    3   4   5   6
  violations 1,194   281   195   33   9   9   0

On its own extraction (the merged constraints) hold reads -8.1 ps at SS, at u_chan4/fab_rsp_ready,
and the slew misses of the west strip stay (693.7 ps at u_regs/_13154_/A1), as no slew repair ran.
The final stage and GDS followed, and its full sign-off is below.

Sign-off of top-13h
===================

``signoff run signoff/iecc.toml -j 8 --record`` on top-13h (35 minutes) ends::

  SIGNOFF OPEN iecc (not signed off): 25 passed; open: size, ir, slack, electrical

Every failure is on a pending row, so this is the top's first sign-off that ends OPEN rather than
FAIL. drc (0 judged markers in 325 windows), lvs, routing, macros, gatesim, bench, coverage, mutants,
power (263.8 mW), clocks (13 of 13), exceptions, constrained and sdc pass. What is open::

  fail setup/func/SS: -0.026972 ns, fab_req_valid[1] to u_clock_ctrl/chan_enable[1]$_DFF_P_/D; 3 of 24528 endpoints miss
  fail hold/func/FF: -0.006999 ns, fab_rsp_ready[4] to u_chan4/fab_rsp_ready; 8 of 24524 endpoints miss
  fail hold/shift/FF: -0.008518 ns, fab_rsp_ready[4] to u_chan4/fab_rsp_ready; 8 of 24526 endpoints miss
  fail slew/func/SS: 228 pins over; worst u_regs/_13154_/A1 0.6937 ns (at most 0.32)
  fail drop/VDD: 4.442 % (at most 2), 31.1 mV at u_chan0 (33.492, 144.45)
  fail cells: 60991 cells (at most 51000), buffers and ties aside

Hold now passes at SS and TT in both modes (+22.0 ps and +10.8 ps at SS). The new setup miss is
the repair's own: it put five hold buffers on the path from fab_req_valid[1] into the clock control,
whose port budget leaves it 586 ps, and its setup margin of zero was judged on estimated wires. The
FF hold misses are at partition 4's fab_rsp_ready pin, which the repair left at -8.2 ps (RSZ-0064).
Capacitance and the port buffers pass; the slew misses are those of top-13e, as no slew repair ran.

The project's scripts on top-13h with chan-7:

- ``make flat-timing``::

    mode   corner  setup WNS   setup TNS  failing  hold WNS   hold TNS  failing  result
    func   slow        -25.1     -1379.4      167      18.6        0.0        0  FAIL
    func   fast        222.3         0.0        0      -1.8       -5.2        4  FAIL
    shift  slow       4442.6         0.0        0      12.7        0.0        0  PASS
    shift  fast       4635.2         0.0        0      -4.3      -17.9        6  FAIL

  As on top-12e, most of the flat-only setup misses are partition inputs whose flat port reference
  is a partition flop.
- ``make clock-report``: insertion up to 780.5 ps at SS against 590 ps (479.9 ps at FF); block skew
  116.9 ps at SS against 100 ps and 76.4 ps at FF, down from 193.9 and 115.9 ps on top-12e, because
  the SRAMs were the earliest sinks (now 611.7 ps, against 533.4 ps); trunk spread 23.2 ps; the gate
  enables and the partitions' skew (29.7 ps) pass; the top's port registers up to +48.2 ps from
  their mean against 30 ps.
- ``make check-targets``: only the IR sums fail (4.72% and 4.82% against 3%).
- ``make ir-spread``: 3.15% on VDD and 3.01% on VSS, as on top-12e (same grid).
- ``make scan-sim-top``: 36 of 36 chains shift with the resets pulsed.

