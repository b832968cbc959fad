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

With the stock track adjustment of 0.5, global routing kept overflow after 30 iterations and
failed (GRT-0116) after 33 minutes. The overflow sat around the die's centre, horizontal on M6 over
the partitions, on the register file's nets and the banks' fill and writeback buses::

  M2             1203300        311741           25.91%             0 /  0 /  0
  M3             1476944        676785           45.82%             0 /  1 /  1
  M5             1208318        319760           26.46%             0 /  1 /  3
  M6             1667287        190234           11.41%             1 /  0 /  4
  Total          9347098       1736095           18.57%             1 /  2 /  8

The run now sets the track adjustment to 0.3 before global routing (``flow/iecc/global_route.tcl``)
and lets the router hand any remaining overflow to detailed routing. The adjustment did not act as
intended: the router's derated resources fell further (M6 41.2% below the original, against 29.2%
with the stock setting), and it again ran 30 iterations and then 30 more after dropping the trunk's
non-default rule (GRT-0273). The cause of the overflow is placement, not the adjustment: the register
file and the banks' buses pile up at the centre, so the next step is to place the register file's
per-channel parts by their channels rather than to tune the router.

With the overflow handed on, global routing ended at an overflow of 291, spread thinly over M2, M4
and M6 around the centre::

  M2             1109598        341044           30.74%             1 /  0 / 84
  M4             1029191        212511           20.65%             1 /  0 / 88
  M6             1385422        127439            9.20%             1 /  1 / 110
  Total          8540438       1884988           22.07%             3 /  3 / 291

The repair that follows global routing then worked through the top's 88,000 nets at about a
thousand a minute, and the session stopped before it ended, so top-5 has no detailed route, GDS or
sign-off run. Not run on the top at all: detailed routing, DRC, LVS, IR, the full sign-off run,
flat timing, the clock report and the top's scan shift simulation.
