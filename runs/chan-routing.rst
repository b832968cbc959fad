=====================================
Partition: first clock tree and route
=====================================

Run chan-5 took a placed partition left in the build folder, without scan flops and still at a
``QUEUE_DEPTH`` of 16 (11,179 flops, 4 queue entries and 4 result entries more than the committed
RTL), through detailed placement, clock tree synthesis, global and detailed routing and the final
report, on 8 threads. It answered two questions before the scan netlist was ready: whether about
60,000 cells at a 62% start route on M2 to M5, and how much the routed layout gives back.

Global routing found no overflow on any layer, with M3 the busiest at 61.7%::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              330612        153658           46.48%             0 /  0 /  0
  M3              435082        268430           61.70%             0 /  0 /  0
  M4              336914         19553            5.80%             0 /  0 /  0
  M5              316220        109936           34.77%             0 /  0 /  0

Detailed routing converged from 12,096 markers after the first pass to none after the fifth,
in 1,652 s with 12 GB, and the antenna check found no violation. The routed design is 8,328 um2
of cells besides fill and taps (66% of the core after repair and the clock tree).

The routed timing, read with the final SPEF and the committed func SDC one corner at a time
(``flow/report_timing.tcl``), is not yet clean::

  slow  worst slack max -32.82   tns max -3836.71   worst slack min 39.09
  fast  worst slack max 272.27   tns max 0.00       worst slack min 6.75
  max slew  u_read_tracker/place9980/A   320.00  506.44  -186.44 (VIOLATED)   279 pins

Global routing had closed setup at +0.061 ps and every slew limit. Detailed routing took back about
33 ps on the read tracker and decode paths and raised the slew of the read tracker's long fanout
nets by up to 58%. The clock tree has six buffer levels (BUFx24, the builder's only choice), with a
mean insertion of 241.6 ps and a spread of 195 to 260 ps at SS.

What followed, in the partition's settings (``flow/iecc_chan/config.mk``): repair now aims at
25 ps of setup margin, 40% of slew margin and 20% of capacitance margin, so that detailed routing
starts from a layout with room, and the clock tree's leaf clusters take up to 40 flops within 40 um,
to stop the H-tree a level or two earlier. The insertion figure is what the top's clock budget
must absorb (specification, section Clock insertion and skew). Run chan-6 is the same flow with the
scan netlist and these settings.

Not checked in this run: shift mode, DRC and LVS of the GDS, IR drop, and sign-off's own timing
and electrical checks, which only the full run of the scan partition gives.

The partition with scan (chan-6)
================================

Run chan-6 is ``make final-chan`` at commit 8a85370 with the scan flops, the margins above and the
larger leaf clusters, followed by the full sign-off run (``make signoff-chan``, commit c3d4fb0 for the
second run). The floorplan counts the scan flops' extra five sites, so the 10,344 SDFH flops start at
61.95% of a 47.1 by 274.9 um core. The chains were stitched after global placement, four of 2,586
flops.

The clock tree came out one level shallower (302 buffers, depth 4 to 5, against 470 and 5 to 6), with
a mean insertion of 224.8 ps by the flow's estimate and 207.6 ps in sign-off's extraction. Hold repair
after the tree inserted 10,348 buffers (9.1% of the area), almost one for every chain link, because
the flow times the scan-in paths on mclk with a 15 ps margin. Global routing again found no overflow
(M3 at 65.1%), and detailed routing ended with no marker after 2,346 s.

The full sign-off run gives SIGNOFF OPEN with 25 checks passed::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
          note: 19710 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed
  OPEN  rtl          4 of 5 items passed
          fail registers: 1807 of 6684 registers' next states differ from the RTL
  SIGNOFF OPEN iecc_chan (not signed off): 25 passed; open: rtl

.. list-table::
   :header-rows: 1

   * - figure (sign-off, chan-6)
     - value
   * - setup, func, SS / TT / FF
     - +23.3 / +202.0 / +270.2 ps
   * - hold, func and shift, SS / TT / FF
     - +31.2 / +17.2 / +7.9 ps
   * - setup, shift, SS
     - +7.26 ns
   * - clock latency (mean) and skew, SS
     - 207.6 ps and 28.8 ps
   * - port registers against their mean, SS
     - 16.3 ps (limit 58.8 ps)
   * - clock slew, TT
     - 42.6 ps (limit 60 ps)
   * - static IR drop
     - 0.27% (limit 1.0%)
   * - power, test=workload, TT
     - 21.1 mW
   * - cell area
     - 9,098 um2

The first sign-off run failed gatesim on test=resets from random starts, on the synthesized and the
final netlist alike: the bench drove ready high before any reset and then saw a response from the
random state (``fabric response ... with no read outstanding`` at cycle 2). The fabric and scheduler
models now hold their valids and readies low until the first reset, and the second run passes all 24
gate-level runs. The ``rtl`` check stays open. It pairs registers by name, and synthesis maps the read
tracker's ``entry`` array to ``entry[0][k]`` and renames merged flops to ``_NNN_``, so 3,658 registers
of the RTL find no partner and 1,807 pairs differ. ``equiv`` (final netlist against the synthesized
one) passes. Keeping the register names through synthesis is the next step for this check.

Run chan-7: the rtl check and SIGNOFF PASS
==========================================

Run chan-7 is ``make final-chan abstract-chan`` at commit 2d3521e and then 54dd81b (merged as
4a7d4bc), on the RTL of the freeze. Two flow changes and an ECO stage:

- ``flow/iecc_chan/synth_canonicalize.tcl`` runs ``memory_collect`` and ``memory_map`` before
  synthesis, so that every word of a register array stays a register with its RTL name. Yosys had
  packed the read tracker's 64 entries of 52 bits into two words of 1,664 bits (memory_share,
  opt_mem_widen), and the request queue's 12 of 185 into four of 740, which broke the rtl check's
  pairing. 459 more cells (57,564 synthesized), +0.1% of area.
- ``flow/floorplan.py`` keeps the partition's outline of the freeze: sized from the new area, the die
  would have been one row taller (276.21 um). Starting utilization is 62.01%.
- ``flow/eco_port_buffers.tcl``, a stage between route and final: the first sign-off of chan-7
  failed electrical on ``scan_out[0]``, which timing repair had left on the last scan flop's QN beside
  a functional load (``1 ports meet logic with no buffer or pad between: scan_out[0]``). The stage
  found scan_out[0] and scan_out[2], put a BUFx2 beside each pin, legalized, and routed the 31 nets it
  touched again (0 router violations). Its first version left an inner net named ``scan_out[2]``
  beside the new port net; the netlist joined the two, and structure, equiv and rtl failed (a loop
  through the buffer). The port's net now keeps the port's name and the inner net is renamed.

The third sign-off run (``signoff run signoff/iecc_chan.toml -j 6 --record``, 26 minutes) ends::

  SIGNOFF PASS iecc_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +15.7 ps at SS (func), hold +6.7 ps at FF, shift setup +7.38 ns, rtl 5 of 5 (every
register proved), static drop 0.28% on VDD and 0.25% on VSS, 21.1 mW, and a cell area of 9,191 um2.
The clock insertion at SS is 204.9 to 239.0 ps (mean 223.5 ps, 34.2 ps of skew). The scan chains
shift through the final netlist (``make scan-sim-chan``: 4 passed, 0 failed). Hold at FF has 6.7 ps,
which is about what flat timing can take away inside a block: flat timing at the top will tell.
The picture ``chan_routed.png`` is drawn from chan-7's final database.

Run chan-14: the new minimum budgets, and setup mended in place
===============================================================

chan-14 is the partition laid out by ``make`` from an empty build folder (commit f65639f, then the
ECO stage of c6bc0d1) on the minimum budgets that the specification now derives from top-26
(fabric inputs -35 ps, controller inputs -25 ps; section Port budgets, Minimum budgets), with the
register file's comment on the flush drain wait corrected, which leaves both netlists as they were.
Synthesis to the final database took about 1 hour 15 minutes (21:45 to 22:58 UTC; detailed route
22.5 minutes at 12 threads, 21.2 GB at its peak).

Its first sign-off missed setup at one endpoint::

  fail setup/func/SS: -0.002885 ns (at least 0), u_read_tracker/count[4]$_SDFFE_PN0P_/QN to u_issue/u_request.out_data[137]$_DFFE_PP_/D; 1 of 20678 endpoints miss, by 0.002885 ns in all

chan-13 had kept +8.0 ps on the same flow; the partition's routed setup comes out a few ps either
side of zero from one layout to the next. The path carries eight RVT cells. The partition's ECO stage
now extracts its routed database and runs the top's in-place VT swap (``flow/eco_vt_swap.tcl``) on
paths under 5 ps, with the hold guard, so no cell moves and no wire changes. On the partition's
own extraction, which read the same -2.89 ps as sign-off::

  eco vt: setup round 1: 8 cells on the failing paths, 8 swapped to LVT, worst setup 9.25 ps
  eco vt: after 8 setup and 0 hold swaps: worst setup 9.25 ps (TNS 0.00), worst hold 9.45 ps (TNS 0.00)

The full sign-off run (``-j 6 --record``) then ended ``SIGNOFF PASS iecc_chan: 27 passed`` and
``signoff run signoff/iecc_chan.toml -j 4 --release`` on the same database ended
``SIGNOFF PASS iecc_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
faults`` with record passing.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-13
     - chan-14
   * - setup at SS (func)
     - +8.0 ps
     - +9.3 ps
   * - hold at FF (func and shift)
     - +7.8 ps
     - +9.5 ps
   * - cell area
     - 9,346.4 um2
     - 9,372.5 um2
   * - wire length
     - 367,820 um
     - 371,368 um
   * - power at the workload (TT)
     - 21.24 mW
     - 21.31 mW
   * - static drop (VDD)
     - 0.26%
     - 0.29%

The partition now meets hold at its fabric and controller inputs against inputs 35 and 25 ps before
its mean, with the flow's own hold repair. How many of its hold buffers the new budgets added was
not counted.
