==============
Runs
==============

Every figure is at the ASAP7 slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and 35 ps setup
uncertainty. Up to chan-4 and top-3 the runs stop at global placement and are read with the committed
func SDC, placement parasitics and ideal clocks (``make timing-chan``, ``make timing-top``), so hold
is read with ideal clocks there. chan-5 is read with ``flow/report_timing.tcl`` on its final SPEF,
hold at FF. chan-6 is read by the full sign-off run (setup at SS, hold the worst of SS, TT and FF in
both modes). top-4 was an exploration of the top's placement and clock scripts, top-5 is the
top's first run to routing, and top-6 routes top-5's clock-tree database again with new global
route settings, read at global route with the flow's constraints. chan-7 and top-6r (top-6's final
database with its trunk nets renamed) are read by full sign-off runs; top-7 stopped in global
routing and is read at the clock-tree stage (placement parasitics); top-8 and top-9 are read at the
end of their global route stage (global-route parasitics, the flow's constraints), and top-9 after
its route on its own extraction; top-9e (top-9's route without the repair stage) is read by a full
sign-off run. top-10 to top-12 are read at the end of global routing (global-route parasitics, the
flow's constraints), and top-12 also on its routed extraction with the flow's constraints; top-12e
(top-12's route without the repair stage) is read by a full sign-off run. top-13 and top-13b are
read at the end of global routing, and top-13b also on its routed extraction by the repair stage;
top-13e (top-13b's route without the repair stage) is read by a sign-off run of the timing group,
and top-13h (top-13b's route with a hold-only repair stage) by a full sign-off run. top-13i (top-13b's
route with the repair stage of df8c583) and top-14 (the new clock plan, synthesis to GDS) are read
by full sign-off runs, and top-14 also by a release run. chan-cts1 and chan-cts2 repeat the
partition's clock-tree stage from one placed database, before and after the change to its repair,
and are read at the end of global routing (global-route parasitics, the flow's constraints, hold
from the repair's last line). chan-7 (rebuilt) is chan-7's flow run again from an empty build folder and
read by a full sign-off run. chan-8 and top-15 are read at the end of global routing in the same
way, and by their detailed routes' own violation counts; top-15 also by its repair stage on its
routed extraction. chan-9 (the partition on its minimum budgets from the top) is read by a full
sign-off run, and chan-9a and chan-9b, two earlier starts of it that were stopped in the clock-tree
stage, by the hold repair's progress line at the stop. chan-10 is read by a full sign-off run. top-16,
chan-10, top-18, top-19 and top-20 are read at
the end of their tree stage (placement parasitics) and global route (global-route parasitics), in the
constraints each stage read; top-17 also on its routed extraction by the repair stage (the merged
constraints of flow/iecc/eco_hold.sdc); top-17e (top-17's route without the repair stage) by a full
sign-off run. top-20 is also read on its routed extraction by the repair stage, and top-20e (top-20's
route without the repair stage) by the checks of a full sign-off run that had finished when the
machine was replaced, before drc, levels and record had ended and before the run wrote its report. chan-11 is read by a full sign-off
run, and top-22 at the end of its tree stage and global route, like top-20; top-22 was lost with the
machine during its detailed route. chan-12 and top-23 are read by full sign-off runs, chan-12 also by a release
run. chan-13 (the flush and spurious-beat repairs) is read by two full sign-off runs and a release run,
and top-24 at the end of its tree stage, its global route and its repair stage on its own extraction,
before and after its reroute (the merged constraints), by the floorplan check on its final database, by
a full sign-off run and by sign-off's slack check on chan-13's rewritten views. top-25 (from placement
on the rewritten views) is read by its stages' logs and a full sign-off run, and top-26 (top-25's
repaired database through the reset and port swap stages) by those stages' logs on its routed
extraction, by a full sign-off run, flat timing and the clock report. top-26r (top-26's repair
database through the reset stage with a BUFx4 for the register's clock) and top-26t (top-26's port
swap database through the clock trim stage) are read by their stages' logs and by
``scripts/clock_estimate.py`` on their own extraction. chan-14 (the new minimum budgets) is read by a
full sign-off run and a release run, top-27 (the top on chan-14) by its stages' logs up to the
reset stage, where it stopped, and top-28 (the reset register's new placement) after its placement
repair with ideal clocks and placement parasitics. top-29 (the top on chan-14 to its final
database) is read by its stages' logs on its routed extraction and, at SS alone, by an OpenSTA
session and scripts/port_budgets.py on its repaired database.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - chan-1
     - c4f47fa
     - global placement
     - -94.5
     - -90.6
     - +40.0
     - not routed
     - not routed
     - 7,898 (synthesis)
   * - chan-2
     - bab4a7c
     - global placement
     - -117.8
     - -130.5
     - +39.9
     - not routed
     - not routed
     - 7,920 (synthesis)
   * - chan-3
     - afd81b2
     - global placement
     - -66.1
     - -30.8
     - +31.4
     - not routed
     - not routed
     - 7,920 (synthesis)
   * - top-1
     - bab4a7c
     - global placement
     - -625.6
     - -502.6
     - +40.0
     - not routed
     - not routed
     - 27,969 with macros (synthesis)
   * - top-2
     - cd39dd4
     - global placement, not converged
     - -231.2
     - -197.6
     - +35.9
     - not routed
     - not routed
     - 18,939 with macros (synthesis)
   * - chan-4
     - 9a28793
     - global placement
     - -13.4
     - -0.2
     - +31.3
     - not routed
     - not routed
     - 7,218 (synthesis, QUEUE_DEPTH 12)
   * - top-3
     - c507658
     - global placement, not converged
     - +27.2
     - 0.0
     - +35.4
     - not routed
     - not routed
     - see sizing.rst (60,991 cells besides buffers and ties)

   * - chan-5
     - placed partition left in the build folder (QUEUE_DEPTH 16, no scan)
     - routed, final report
     - -32.8
     - -3.84
     - +6.8 (FF)
     - 0
     - 0 router markers
     - 8,328
   * - top-4
     - 8a85370, partition of chan-5
     - clock tree (exploration)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - chan-6
     - 8a85370 (sign-off at c3d4fb0)
     - GDS, full sign-off (OPEN on rtl)
     - +23.3
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 router markers, deck clean in its judged rules
     - 9,098
   * - top-5
     - c3d4fb0 and the global-route setting of the next commit
     - see top-routing.rst
     - see top-routing.rst
     - see top-routing.rst
     - see top-routing.rst
     - see top-routing.rst
     - see top-routing.rst
     - see top-routing.rst
   * - top-6
     - ce0c7c7 (route), on the placement and clock tree of top-5
     - final database and GDS (detailed route with violations)
     - -1,906 (global route, flow SDC)
     - -880.8 (global route)
     - -271 (global route, worst of SS and FF)
     - 6
     - 147 (detailed router, all on the clock trunk)
     - see top-routing.rst
   * - chan-7
     - 8a85370 (flow 4a7d4bc)
     - final database, GDS, views, SIGNOFF PASS
     - +15.7
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 9,191
   * - top-6r
     - ce0c7c7 (route of top-6)
     - full sign-off run, SIGNOFF FAIL
     - -1,563
     - -722.1
     - -237 (FF)
     - 6
     - 147 router, 145 DRC markers
     - 9,696
   * - top-7
     - 8a85370 (flow fbaa306, 0e2d3e4)
     - global route, stopped at overflow 574 to 1,116
     - -54.8 (clock-tree stage)
     - -0.13 (clock-tree stage, endpoints)
     - not read
     - 574 to 1,116
     - not routed
     - not read
   * - top-8
     - 8a85370 (flow bfc69ac, fc018ef)
     - global route, overflow 214, not detail-routed
     - -966.7 (global route)
     - -688.1 (global route)
     - -262.5 (global route, SS)
     - 214
     - not routed
     - not read
   * - top-9
     - 8a85370 (flow 864a0c0)
     - detailed route and port ECO, 0 router violations
     - +13.0 (extracted, before repair)
     - 0 (extracted)
     - -47.4 (extracted, SS)
     - 0
     - 0 router violations
     - not read
   * - top-9e
     - 8a85370 (flow 864a0c0, route of top-9)
     - full sign-off run, SIGNOFF FAIL
     - +12.8
     - 0
     - -47.4 (SS), -23.5 (FF)
     - 0
     - 0 router, 0 DRC markers
     - 9,842
   * - top-10
     - 8a85370 (flow 1be3553)
     - global route, not detail-routed
     - -35.9 (global route)
     - -0.22 (global route)
     - -8.7 (global route, SS)
     - 0
     - not routed
     - not read
   * - top-11
     - 8a85370 (flow 47bd281)
     - global route; detailed route stopped in its first iteration
     - -29.7 (global route)
     - -0.13 (global route)
     - -7.3 (global route, SS)
     - 0
     - not routed
     - not read
   * - top-12
     - 8a85370 (flow d4af25d, repair stage 9a5f3f2 and later)
     - detailed route, 0 router violations; repair stage
     - -30.0 (global route); -36.7 (extracted, before repair)
     - -0.16 (global route)
     - -8.9 (global route, SS); -41.6 (extracted, before repair)
     - 0
     - 0 router violations (before repair)
     - not read
   * - top-12e
     - 8a85370 (flow d4af25d, route of top-12)
     - full sign-off run, SIGNOFF FAIL
     - -36.7
     - -0.30
     - -41.5 (SS), -17.1 (FF); shift -162.2 (SS)
     - 0
     - 0 router, 0 DRC markers
     - 10,199
   * - top-13
     - 8a85370 (flow 80e9b70, placement of top-12)
     - global route; repair on the global routes stopped unfinished
     - -32.1 (global route)
     - -0.15 (global route)
     - -9.2 (global route, SS)
     - 0
     - not routed
     - not read
   * - top-13b
     - 8a85370 (flow 6b960d4, clock tree of top-13)
     - detailed route, 0 router violations; repair stage's reroute stopped at 2,205 violations
     - -32.1 (global route)
     - -0.15 (global route)
     - -9.2 (global route, SS); -159.2 (extracted, before repair)
     - 0
     - 0 router violations (before repair)
     - not read
   * - top-29
     - f65639f (flow 605637e, by make from an empty build folder on a new machine, on chan-14's views)
     - synthesis to the final database: tree stage 5,204 hold buffers; global route 260 hold buffers, 506 drivers swapped; detailed route 54.2 minutes to 0 violations; repair stage 16 LVT swaps and 45 hold buffers, reroute to 0; reset stage (rst_n +12.1 ps at worst before it; one tap, one delay buffer, 0 violations); port swap stage (39 input buffers to SLVT); clock trim stage (6 swaps, spread inside the top 83.1 to 75.0 ps at SS); setup misses at the partitions' fabric inputs
     - -16.25 (routed extraction, merged constraints, u_chan0/fab_req_addr[16], after the port swap); -22.0 at SS alone after the repair stage
     - -0.169 (routed extraction, after the port swap)
     - +10.04 (routed extraction)
     - 0
     - 0 router violations after the reset stage's reroute
     - not read
   * - top-28
     - f65639f (flow 4f15050 and its placement hook's earlier trials; top-27's floorplan)
     - placement and placement repair only, with mrst_pipe_q moved after global placement; read with ideal clocks and placement parasitics
     - -164.3 (u_chan7/rst_n, ideal clocks; top-27 read -332.9 the same way and -53.7 routed)
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - top-27
     - f65639f (flow 78ad41c, by make from an empty build folder, on chan-14's views)
     - synthesis to the routed repair stage (5,236 hold buffers in the tree stage; 190 hold buffers and 514 drivers swapped at global route; detailed route to 0 violations in 45.0 minutes; repair stage: 24 setup swaps, 28 hold buffers, reroute to 0 violations in 27.7 minutes); the reset stage stopped: 68.7 ps to gain at mrst_pipe_q, more than the top's spread of clock arrivals allows
     - -53.7 (routed extraction, merged constraints, u_chan7/rst_n; four partitions' rst_n under 0)
     - -0.455 (routed extraction)
     - +10.15 (routed extraction, after the reroute)
     - 0
     - 0 router violations after the repair stage's reroute
     - not read
   * - top-26t
     - 4df7fea (flow 86cde23 and later; top-26's port swap database)
     - clock trim stage only: 5 clock buffers swapped to a slower twin in place; skew inside the top at SS 80.02 to 74.95 ps, 72.7 ps at FF (clock estimate on the extraction)
     - +4.12 (merged constraints, unchanged)
     - 0
     - +10.00 (merged constraints, unchanged)
     - 0
     - no wire changed
     - not read
   * - top-26r
     - 4df7fea (flow 1932a52; top-26's repair database)
     - reset stage again with a BUFx4 for the register's clock; 5 nets routed again to 0 violations (6 threads); skew inside the top at SS 80.02 ps, as in top-26
     - -0.20 (merged constraints, after the stage); mrst_pipe_q clocked 6.7 ps later than in top-26
     - 0
     - +9.90 (merged constraints)
     - 0
     - 0 router violations
     - not read
   * - chan-14
     - f65639f (flow c6bc0d1, by make from an empty build folder; minimum budgets -35 ps fabric, -25 ps controller)
     - synthesis to GDS, the ECO stage's VT swaps (8 cells), full sign-off run: SIGNOFF PASS (27 checks); signoff run --release: SIGNOFF PASS (28 checks); the first sign-off, before the VT swaps, failed setup at one endpoint (-2.9 ps)
     - +9.3 (sign-off, func, SS); -2.89 before the VT swaps
     - 0
     - +9.5 (sign-off, FF)
     - 0
     - 0 router violations; sign-off's drc passes
     - 9,372.5
   * - top-26
     - 4df7fea (flow 98eaa18; top-25's repaired database through the reset stage of 5f6d375 and the port swap stage, on chan-13's rewritten views)
     - routed database: reset stage (mrst_pipe_q clocked from clock_ungated_tap0_pad_6's net by a buffer of its own, one delay buffer on its scan link, 5 nets routed again in 39.2 minutes to 0 violations), port swap stage (8 fab_rsp_ready input buffers to SLVT in place), final; full sign-off run: SIGNOFF OPEN (28 passed, ir open on its tool: row); flat timing passes; the clock report fails on the top's skew at SS (80.0 ps against 80); port budgets fail (-27.3 ps at u_chan3/fab_rsp_ready, shift SS, against -15 ps); the top's floorplan check passes on the final database
     - +4.2 (sign-off, func, SS); -0.13 in the merged constraints after the reset stage's reroute, +4.12 after the port swap; flat +8.0 (func, SS)
     - 0 (sign-off)
     - +10.0 (sign-off, FF); +10.00 in the merged constraints after the reset stage
     - 0
     - 0 router violations after the reset stage's reroute; sign-off's drc passes
     - 9,898.9
   * - top-25
     - 4df7fea (flow 27d3be4, top placed again on chan-13's rewritten views)
     - placement to GDS (mrst_pipe_q placed at x = 83 um; 5,240 hold buffers in the tree stage; 207 hold buffers and 507 drivers swapped at global route; detailed route to 0 violations in 65.9 minutes; repair stage: 12 setup swaps, 41 hold buffers, reroute to 0 violations in 39.2 minutes); full sign-off run: SIGNOFF FAIL (27 passed, slack failed, ir open on its tool: row); port budgets fail (-24.1 ps)
     - -41.1 (sign-off, func, SS, u_chan7/rst_n; five partitions' rst_n under 0); -184.65 after the tree's repair; -64.88 at global route; -41.05 on the routed extraction
     - -0.130 on the routed extraction (merged constraints)
     - +9.8 (sign-off, shift, SS); +10.01 on the routed extraction after the reroute
     - 0
     - 0 router violations after detailed route; sign-off's drc passes
     - 9,898.9
   * - top-24
     - 4df7fea (flow 81925bb, by make from an empty build folder, on chan-13's views)
     - synthesis to GDS (5,213 hold buffers in the tree stage; 109 hold buffers and 480 drivers swapped at global route; detailed route to 0 violations in 69 minutes; repair stage: 10 setup swaps, 70 hold buffers; the reroute stopped once on DRT-1231 and its second attempt routed to 0 violations); the top's floorplan check passes on the final database; full sign-off run: SIGNOFF OPEN (28 passed, ir open on its tool: row); flat timing fails (func, SS, -20.5 ps on 127 endpoints behind the partitions' rst_n); on chan-13's rewritten views, sign-off's slack check fails (-24.6 ps at u_chan7/fab_rsp_ready)
     - +7.7 (sign-off, func, SS); -87.2 after the tree's repair and -78.5 (global route), the lockup latch's borrowing in the merged constraints only; -0.85 on the routed extraction, +7.68 after the swaps and after the reroute; flat -20.5
     - 0 (sign-off); flat -585.4
     - +10.1 (sign-off, FF); +15.0 after the global route's hold repair (+3.3 after its slew driver swap); -8.86 on the routed extraction (69 endpoints), +10.08 after the reroute
     - 0
     - 0 router violations after detailed route; sign-off's drc passes
     - 9,896.2
   * - chan-13
     - 4df7fea (flow 81925bb, by make from an empty build folder)
     - synthesis to GDS and full sign-off run: SIGNOFF PASS (27 checks), again on the bench of 3cc8078 with the same figures; signoff run --release on the same database: SIGNOFF PASS (28 checks)
     - +8.0 (sign-off, func, SS); +6.9 (tree stage), +28.2 (global route)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 router violations; sign-off's drc passes
     - 9,346.4
   * - top-23
     - 8a85370 (flow 1fc6a1b, by make from an empty build folder, on chan-12's views)
     - synthesis to GDS (repair stage: 22 setup swaps, 51 hold buffers, ECO reroute) and full sign-off run: SIGNOFF FAIL (27 passed; electrical failed only on its stale pending row, nothing under it failing; ir open on its tool: row)
     - +11.1 (sign-off, func, SS); -0.10 before and +11.06 after the repair stage (routed extraction)
     - 0
     - +10.0 (FF, func and shift); +34.6 (func, SS), +13.2 (shift, SS)
     - 0
     - 0 router violations (54.4 min; the ECO reroute 47.7 min); sign-off's drc passes
     - 9,896.8
   * - chan-12
     - 8a85370 (flow 1fc6a1b, by make from an empty build folder)
     - synthesis to GDS and full sign-off run: SIGNOFF PASS with chan-10's figures; signoff run --release on the same database: SIGNOFF PASS (28 checks)
     - +4.2 (sign-off, func, SS)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0 router violations; sign-off's drc passes
     - 9,307.2
   * - top-22
     - 8a85370 (flow 8efa563, by make from an empty build folder, on chan-11's views)
     - synthesis to the start of detailed route (79 APB pad buffers, 5,252 hold buffers in the tree stage; 478 drivers swapped at 0.6 of the slew limit and 179 hold buffers at global route); lost with the machine during its detailed route
     - -88.4 after the tree's repair and -80.3 (global route), the lockup latch's borrowing in the merged constraints only
     - not read
     - +15.0 after the global route's second hold repair (+2.96 before it)
     - 0
     - not ended (7,580 violations at 30% of iteration 0)
     - not read
   * - chan-11
     - 8a85370 (flow 8efa563, by make from an empty build folder)
     - synthesis to GDS and full sign-off run: SIGNOFF PASS, every figure equal to chan-10's
     - +4.2 (sign-off, func, SS); +25.5 (tree stage)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0 router violations; sign-off's drc passes
     - 9,307.2
   * - top-20
     - 8a85370 (flow c99b553, chan-9's views, four threads before routing)
     - synthesis to detailed route (scan regions entered at their nearest corner, SRAM clocks two levels above the leaf, hold repair on the global routes); repair stage read on its own extraction, its reroute stopped
     - -88.4 after the tree's repair and -79.5 (global route), the worst a lockup latch's borrowing in the merged constraints only (+249.1 in the functional constraints at the tree stage); -2.38 on the routed extraction (repair stage)
     - -0.40 (global route); -0.002 (routed extraction)
     - +15.0 after the tree's repair; +15.01 after the hold repair on the global routes (-0.51 before); -19.44 on the routed extraction (shift, scan_in[32] to u_apb/prdata_q[25]/SI)
     - 0
     - 0 router violations after 6 iterations (95.4 min)
     - not read
   * - top-20e
     - 8a85370 (top-20's route without the repair stage)
     - GDS and full sign-off run, cut off by the machine's replacement before drc, levels and record ended: slack fails, electrical open, ir open (tool: row), the other 23 checks passed
     - -2.4 (func, SS, u_bank4 flush_busy to victim_count[1], 1 endpoint)
     - not read
     - -2.28 (func, FF, 4 endpoints); -19.8 (shift, SS, scan_in[32] to u_apb/prdata_q[25]/SI, 4 endpoints)
     - 0
     - 0 router violations; drc not read
     - not read
   * - top-19
     - 8a85370 (flow 637ea5c, placement of top-16, chan-9's views)
     - clock-tree stage with the merged constraints that keep the scan data's setup checks, global route with the slew driver swap and the hold repair; not routed in detail
     - -404.4 after the tree's repair (placement estimate, the scan link from scan_lockup_0_1868, 1 endpoint); -272.1 (global route)
     - not read
     - -6.2 (global route, before its hold repair)
     - 0
     - not routed
     - not read
   * - top-18
     - 8a85370 (flow f5dc8fa, placement of top-16)
     - clock-tree stage with unmarked top port buffers; global route stopped on EST-0104 in the new hold repair
     - +1.8 after the tree's repair (scan data's setup false); -39.8 (global route)
     - not read
     - -5.0 (global route)
     - 0
     - not routed
     - not read
   * - top-17e
     - 8a85370 (top-17's route without the repair stage)
     - GDS and full sign-off run: SIGNOFF FAIL (slack; electrical and ir open)
     - -38.3 (func, SS, scan link to u_bank1/u_lines/dirty[46]/SI; 10 endpoints)
     - -0.11 (func setup, all endpoints)
     - -2.25 (func, FF, SRAM ce_in); -19.9 (shift, SS, scan_in[32])
     - 0
     - 0 router violations; sign-off's drc passes (325 of 1,624 windows)
     - not read
   * - top-17
     - 8a85370 (flow 9c49ef5, placement of top-16, chan-9's views)
     - tree stage in both modes, global route with the slew driver swap, detailed route to 0 violations in 7 iterations; repair stage (extraction: setup -12.0, hold -24.6, one slew pin; 165 hold buffers); its reroute stopped after 15 minutes
     - -20.2 after the tree's repair; -39.8 (global route); -12.0 (extracted)
     - -0.072 (extracted)
     - +15.0 after the tree's repair; -5.0 (global route); -24.6 (extracted)
     - 0
     - 0 router violations
     - not read
   * - chan-10
     - 8a85370 (flow 9c49ef5, by make on main)
     - synthesis to GDS (port buffers put in and kept; the ECO kept the routed database) and full sign-off run: SIGNOFF PASS
     - +4.2 (sign-off, func, SS); +27.1 (global route)
     - 0
     - +5.5 (sign-off, FF); +15.0 (global route)
     - 0
     - 0 router violations after 6 iterations; sign-off's drc passes
     - 9,307.2
   * - top-16
     - 8a85370 (flow 243ac23, chan-9's views)
     - synthesis to global route; detailed route stopped in iteration 2 at the end of a session
     - -39.8 (global route)
     - -0.38 (global route)
     - -0.95 (global route)
     - 0
     - 2,255 after iteration 1
     - not read
   * - top-15
     - 8a85370 (flow a4e127b)
     - synthesis to detailed route with the new grid, the ungated region rebuilt and the router's M6 restored; detailed route resumed and ended; repair stage (extraction: setup +2.8 ps, hold -137.6 ps, three slew pins on one net; 206 hold buffers); its ECO reroute stopped once by DRT-1231 and once by the out-of-memory killer, and started a third time
     - -21.4 (global route); +2.8 (extracted, repair stage's merged constraints)
     - -0.27 (global route)
     - +0.9 (global route); -137.6 before and +10.1 after the repair stage's hold repair
     - 0
     - 6 after 24 iterations, M2 spacing to partition 0's widened obstruction
     - not read
   * - chan-9
     - 8a85370 (flow 7a8667b: minimum budgets from the top)
     - synthesis to GDS, views, full sign-off (``--record``): SIGNOFF PASS, 27 checks; ``--release``: SIGNOFF PASS, 28 checks
     - +13.7 (global route +25.6)
     - 0
     - +6.2 (FF; global route +15.0)
     - 0
     - 0 router, 0 DRC markers
     - 9,304
   * - chan-9b
     - 8a85370 (flow b961a64: fabric and controller inputs -15 ps, cache-side outputs 0)
     - clock-tree stage; stopped in its hold repair when the cache-side budget was restored
     - not read
     - not read
     - -20.6 at the stop (4,240 passes, 2,543 buffers)
     - not routed
     - not routed
     - not read
   * - chan-9a
     - 8a85370 (flow cd96835: cache-side outputs and scan_out at -85 ps)
     - clock-tree stage; stopped in its hold repair
     - not read
     - not read
     - -21.1 at scan_out[0] at the stop (4,720 passes, 2,761 buffers)
     - not routed
     - not routed
     - not read
   * - chan-8
     - 8a85370 (flow 389f0bd)
     - synthesis to detailed route with the bounded clock-tree repair, at a low priority beside top-15; its detailed route was taken by the out-of-memory killer (its score raised on purpose) in the sixth stubborn-tiles iteration, at 11 violations
     - +25.9 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 11 router violations when stopped
     - not read
   * - chan-7 (rebuilt)
     - 8a85370 (flow keys of chan-7, built up to a4e127b)
     - chan-7 rebuilt from an empty build folder; full sign-off run, SIGNOFF PASS with chan-7's figures
     - +15.7
     - 0
     - +6.7 (FF)
     - 0
     - 0 router, 0 DRC markers
     - 9,191
   * - chan-cts2
     - eb9114f (flow ca0fad2, placed database of chan-cts1)
     - clock tree with the worst-endpoint repair, global route
     - +25.9
     - 0
     - +15.0
     - 0
     - not routed
     - 9,267
   * - chan-cts1
     - eb9114f (placed database of a clean build)
     - clock tree with the stock repair, global route
     - +25.2
     - 0
     - +15.0
     - 0
     - not routed
     - 9,265
   * - top-14
     - 8a85370 (flow 3c94e49)
     - full flow to GDS with the new clock plan; full sign-off run, SIGNOFF OPEN (27 passed; open ir, electrical); release run SIGNOFF FAIL (ir, electrical, record)
     - +0.7
     - 0.00
     - +30.8 (SS), +10.0 (FF); shift +15.7 (SS), +10.0 (FF)
     - 0
     - 0 router, 0 DRC markers
     - 9,994
   * - top-13i
     - 8a85370 (flow df8c583, route of top-13b)
     - repair stage without the false paths; full sign-off run, SIGNOFF OPEN
     - -22.1
     - -0.05
     - -3.8 (FF); shift -8.3 (TT), -21.3 (FF)
     - 0
     - 0 router, 0 DRC markers
     - 10,226
   * - top-13h
     - 8a85370 (flow 8fe272f, route of top-13b)
     - repair stage (hold and port buffers); full sign-off run, SIGNOFF OPEN
     - -27.0
     - -0.04
     - +22.0 (SS), -7.0 (FF); shift +10.8 (SS), -8.5 (FF)
     - 0
     - 0 router, 0 DRC markers
     - 10,229
   * - top-13e
     - 8a85370 (flow 6b960d4, route of top-13b)
     - final database and GDS; sign-off of the timing group only
     - -4.1
     - -0.004
     - -40.3 (SS), -15.7 (FF); shift -161.0 (SS)
     - 0
     - 0 router violations; drc not run
     - not read

The records of the runs that decided something:

- chan-placement.rst: the partition's read-pointer fanout and the one-hot FIFOs (chan-1 to chan-3).
- top-placement.rst: the register file, the port gating and the cache gate enable (top-1, top-2),
  and the top's placement that does not converge.
- sizing.rst: the first synthesis, the bank reduction and the choice of ``QUEUE_DEPTH``.
- floorplan-check.rst: the floorplan check, seen to fail on a moved pin (chan-3) and on a flipped
  SRAM (top-24), and the top's placed database of top-24, which fails on the SRAM keep-outs.
- mutants.rst: the surviving mutants of both levels and the tests that answer them.
- chan-routing.rst: the partition's first clock tree and route (chan-5), the partition with scan
  through its full sign-off run (chan-6), and the rtl fix and SIGNOFF PASS (chan-7).
- top-routing.rst: the top's clock trunk, balance and route (top-4, top-5, top-6), the full sign-off
  of top-6 (top-6r), the register-file fence (top-7), the west strip's congestion at its pins (top-8)
  and the run that routes without overflow (top-9), the denser grid, slew repair after the tree and
  the clock leaves (top-10 to top-12), the repair stage on the routed extraction, the sign-off of
  top-12e with flat timing, the clock report and the scan shift with pulsed resets, the SRAM clock
  pads and the ECO route's retries (top-13, top-13b); also the top's drop solved with the
  partitions' current spread, and the top placed again on the rewritten views with its reset and
  port swap stages (top-25, top-26).
- clock-report.rst: the clock report's regions on top-13h, found by walking the clock network, and
  the estimate on its clock-tree database against the routed figures.
- release.rst: the release runs of chan-7 and top-14.
- build-times.rst: the stage times of the rebuilt chan-7, chan-8 and top-15.
- top-grid.rst: the top's grid, its drop stand-in and the detailed route of a window.
- top-m6-capacity.rst: the router's halving of M6 over the partitions and its fix.
- top-west-strip.rst: the west strip's slew traced at global route.
- top-clock-ungated.rst: the ungated region and the port registers, by the clock estimate.
- chan-cts-repair.rst: the partition's clock-tree repair, which walked 1,118 passes without gain,
  and the repair of the worst endpoint alone (chan-cts1, chan-cts2).
- views.rst: the hand-off views of both levels from top-13h, then top-14, and chan-7 and their check against the
  routed layouts and timing.

The pictures are written by ``scripts/layout_picture.py``: ``chan_placed.png`` from the placed
database of chan-4, ``top_placed.png`` from the clock-tree database of top-9, ``top_routed.png`` from
the final database of top-14, ``top15_cts.png`` from the clock-tree database of top-15 and
``chan_routed.png`` from the final database of chan-7. ``signoff.csv`` holds the figures that the full sign-off runs record (``--record``).
