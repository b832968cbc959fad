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
