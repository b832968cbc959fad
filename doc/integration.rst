==========================
Collioure-IECC integration
==========================

Collioure-IECC is placed between the fabric's eight channel ports and the eight LPDDR5 channel
schedulers, with the fabric on its north edge, the schedulers abutting its south edge and clocks,
resets, APB and scan on its west edge. These notes give what the SoC around it must provide. The
ports and registers are specified in the interface specification.

Clocks and port timing
======================

``mclk`` (850 MHz) and ``pclk`` (100 MHz) are asynchronous to each other, and ``scan_clk`` is used
only in shift. The block's own tree has a mean insertion of about 490 ps at SS, at most 590 ps.

The ``fab_`` and ``ctl_`` ports are timed against the block's mean clock insertion, not against the
``mclk`` pin. The block leaves 590 ps of the 1,176 ps period outside on fabric ports and 470 ps on
controller ports, for input and output alike, and the APB ports get 5 ns on pclk. The SoC's
registers on those interfaces must therefore be clocked at the same time as the block's mean
insertion, which means their own insertion is aligned to it at every corner. A register clocked
earlier or later than that mean takes the difference out of its budget. The abstracts carry the
mean insertion figure of the signed-off layout.

``ctl_wake`` is synchronous to ``mclk`` and is timed like the other controller inputs.

The APB slave takes an access whenever it samples ``psel`` high while idle, without looking at
``penable``. The master must therefore drop ``psel`` after a completion unless it starts the next
access at once, as an APB3 master does.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum low
     - rules
   * - ``mrst_n``
     - 40 ns
     - Asserts asynchronously and may be released at any time. The schedulers must be reset with
       ``mrst_n``, because the block discards its record of outstanding reads and a read returned
       after the reset would be taken as spurious. The fabric must treat every outstanding read of
       the block as lost.
   * - ``presetn``
     - 40 ns
     - Asserts asynchronously. It resets only the APB slave, so the channels keep running.

An mclk reset returns every register to 0, so after it software writes each channel's CARVE_BASE and
then sets CTRL.ENABLE before the fabric port opens.

The cache holds check bytes that DRAM does not have yet, and an mclk reset clears it without writing
them back. Before a warm reset that keeps DRAM contents, software must therefore flush every channel
(write CTRL.FLUSH and wait until it reads 0). If that is not possible, the channel's memory has to be
initialized again after the reset, for example by writing every beat in use with full writes.

Controller
==========

The schedulers must behave as follows for every channel:

* Reads are returned in the order they were accepted, one 16-byte beat per read.
* The order between accesses to the same address is kept, including the carve-out addresses of the
  block's fills and writebacks.
* Every accepted request is completed, whether or not ``ctl_wake`` is high.

The loaded read latency, from the ``ctl_req`` handshake of a read to the ``ctl_rsp`` handshake of its
data, may be up to 56 cycles (65.9 ns) with the channel still at full rate. A longer latency works
and lowers the rate in proportion. The carve-out is part of the channel's address space, so the
scheduler sees it as ordinary memory.

Wake line
=========

``ctl_wake[c]`` is high while channel c is out of self-refresh. The block stops a channel's clock
only when ``ctl_wake`` and ``fab_req_valid`` are both low, no flush is pending and the channel is
drained, and it restarts it at the second rising edge of ``mclk`` after a wake event reaches the
port. A fabric request to a sleeping channel wakes it and is issued on ``ctl_req`` while
``ctl_wake`` may still be low, and the scheduler takes that request as the cue to leave
self-refresh. The scheduler must not offer ``ctl_rsp`` beats to a sleeping channel, which has no
outstanding read.

Scan
====

The block has 36 scan chains. Chains ``scan_in[4c+3:4c]`` to ``scan_out[4c+3:4c]`` run through
partition c, and chains ``scan_in[35:32]`` to ``scan_out[35:32]`` through the top's own flops.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - port
     - width
     - use in shift
   * - ``scan_en``
     - 1
     - Held at 1 for the whole shift. It selects ``scan_clk`` at the root muxes, holds every
       regional clock gate open, holds the reset synchronizers inactive and selects the scan input
       of every scan flop.
   * - ``scan_clk``
     - 1
     - Shift clock, at most 100 MHz. ``mclk`` and ``pclk`` are held.
   * - ``scan_in[35:0]``
     - 36
     - Serial data in, sampled at the rising edge of ``scan_clk``.
   * - ``scan_out[35:0]``
     - 36
     - Serial data out, changing after the rising edge of ``scan_clk``.

The root muxes are plain cells, so the tester must stop ``mclk``, ``pclk`` and ``scan_clk`` while
``scan_en`` changes, and hold ``scan_en`` stable while any clock runs. In shift the fabric and
controller ports toggle with the scan data, so the logic on the other side of those ports must
ignore them.

Chains
------

Every flop of a level is a scan flop except the synchronizers listed below. The flow swaps the
flops for scan flops after the floorplan and stitches each level's four chains by location after
global placement, so the chains of a level are equal in length to within one flop. The flow writes
the chain list of each level (``build/iecc_chan/scan_chains.json`` and ``build/iecc/scan_chains.json``),
which gives every chain's ports and its elements in shift order, and the test program must be
built from it. A partition chain has 2,586 flops (run chan-6), so a full load of the partitions
takes 2,586 shift cycles. The top's own chains are shorter.

The kit's scan flop has only an inverting output, so every flop in a chain inverts the bit it
passes on. A chain of L flops therefore delivers at ``scan_out`` the bit applied at ``scan_in`` L
cycles earlier, inverted when L is odd. The chain list marks each element as inverting or not.

Lockup latches
--------------

In shift the top's flops sit on three branches of ``scan_clk`` with different insertion delays:
the pclk branch behind ``u_pclk_mux`` (the APB slave), the ungated branch behind ``u_mclk_mux``
(clock control, register file and the reset, configuration and error pipelines) and the region of
``u_gate_cache`` (every bank flop). The top's chains visit these regions in that order, so they
change region only twice in all. A lockup latch (``DLLx1``) is placed at each change. It is clocked
by the launching region's branch and open while that clock is low, so it holds the data for half a
shift period and the crossing does not depend on the skew between the branches. A lockup latch
neither inverts nor adds a shift cycle. The partition has a single clock region and no lockup
latch.

Flops outside the chains
------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - flops
     - count
     - reason
   * - ``iecc_sync`` (``u_apb/u_ack_sync``, ``u_regs/u_req_sync``)
     - 4
     - The first stage samples a signal from the other clock domain, and a chain must never start
       or end on it, so both stages are left out.
   * - ``iecc_reset_sync`` (``u_mrst_sync``, ``u_prst_sync``, ``u_mrst_pclk_sync``,
       ``u_port_rst_sync0`` to ``u_port_rst_sync7``)
     - 22
     - The flops have an asynchronous clear, for which the kit has no scan flop. Their outputs are
       forced high by ``scan_en`` in shift.

The SRAMs are not scanned. The regional clock gates take ``scan_en`` as their test enable, so they
are transparent in shift.
