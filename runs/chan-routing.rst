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
