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
drawn from the routed database by ``scripts/layout_picture.py``. Not run on top-6: the sign-off run (timing with extracted parasitics, DRC, LVS, IR and the rest), flat
timing, the clock report and the scan shift simulation.
