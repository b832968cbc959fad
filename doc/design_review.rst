==============================
Collioure-IECC design review
==============================

The architecture plan was reviewed against the requirements by working concrete cases through it,
and a second review worked further cases through the revised plan. Each row gives the failing case,
its severity, the fix now in the specification, and the testbench run (``+test=NAME``) or project
script that shows it. Rows R are the first review and rows S the second. Rows M are faults that the
Murphi models found in the rules, and rows P are changes of the specification or of the
architecture plan that neither review had raised, each reviewed with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 36 11 32 16

   * - id
     - case
     - severity
     - fix
     - test or run
   * - R1
     - A channel sleeps with ``ctl_wake`` low and the fabric then offers a request. Ready stays low,
       nothing reaches the scheduler, and the scheduler never leaves self-refresh.
     - blocks function
     - ``fab_req_valid`` is a wake event at the enable flop and cancels the sleep request. The
       request is issued on ``ctl_req``.
     - ``+test=sleep``
   * - R2
     - mrst_n falls between edges. Synchronous-reset port flops still show valid and ready at the next
       edge, so a beat is handed over and forgotten, and stale controller reads land after the reset.
     - blocks function
     - Outbound valids and readies are ANDed with the output of a reset synchronizer beside each
       channel's ports. Schedulers are reset with mrst_n. A response with no outstanding read is
       dropped and flagged.
     - ``+test=mreset``
   * - R3
     - The last response waits with ``fab_rsp_ready`` low when the queue and tracker are empty. The
       clock stops with valid high and the fabric takes a copy at every edge.
     - blocks function
     - Idle also needs every outbound valid low and the readies closed, so a sleeping channel shows
       valid and ready low on every port.
     - ``+test=sleep``
   * - R4
     - With base ``0x1C_0000_0000`` the beat at ``0x1F_FFFF_FFC0`` is accepted and its ECC line is
       its own address. A reset base of 0 puts check bytes inside data.
     - blocks function
     - Data is ``[0, base)`` and anything above is an address error. The base must be non-zero and
       at most ``0x1C71C71``. The port stays closed until enabled, and the base can be written only
       while disabled with no valid line.
     - ``+test=errors``, ``+test=registers``
   * - R5
     - A write merges into a dirty ECC line and mrst_n then clears the cache. A later read fills the
       old check bytes, and a good bit is flipped and reported as corrected.
     - blocks function
     - A flush command writes back every dirty line. A warm reset that keeps DRAM needs a flush
       first, and the outcome without one is specified.
     - ``+test=flush``
   * - R6
     - Two misses in one set read the same tag pair and pick different ways, and each fill writes
       back the other's stale tag, so way 0 holds one line's bytes under another's tag.
     - blocks function
     - The tag pair is written at the decision that allocates the entry, and the entry marks the
       way filling. A dirty victim's writeback beats are issued before the fill reads.
     - ``make model``, ``+test=miss``
   * - R7
     - A partial write needs the old check bytes from its own lookup, so as one operation it
       deadlocks, and a read accepted one cycle later sends its lookup ahead of the merge.
     - blocks function
     - A partial write sends a lookup and later a masked merge. An access to a beat with an RMW in
       progress holds its operation and its issue until the merge is sent.
     - ``make model``, ``+test=partial``
   * - R8
     - A read misses behind a dirty victim and waits about nine cycles. A full write to the same
       beat issues at once and the read returns the write's data.
     - blocks function
     - Beats issue in request order, except the RMW merged write, which the hazard check guards. A
       lookup sees the merges sent before it and none after.
     - ``make model``, ``+test=miss``
   * - R9
     - With write responses in the one in-order response stream, a hit read behind a line write
       leaves eight cycles after entering.
     - degrades a target
     - Writes are posted and the response stream carries read beats only. Write errors are counted
       and logged.
     - ``+test=workload``, ``+test=random +seed=1``
   * - R10
     - Gate arrivals 25 ps apart, region means 30 ps apart and 30 ps either side of each mean add up
       to 115 ps against 100.
     - blocks sign-off
     - Trunk arrivals within 15 ps, region means within 25 ps and every sink within 25 ps of its
       region's mean, for 75 ps flat and in the top.
     - clock skew script
   * - R11
     - The 590 ps output budget was taken from the ideal clock edge, so a launch at 490 ps insertion
       left -119 ps.
     - not accepted as stated
     - Port budgets count from the mean clock arrival at the port registers. Those registers stay
       within 30 ps of their level's mean, and flat timing uses the same reference.
     - signoff timing
   * - R12
     - The west strip was 15 um against 10 um for a plain channel, and the kit's 10 um halos need
       about 53 um where the macro channel has 35.
     - minor
     - West strip at most 10 um. Halos of about 2 um are set in the floorplan script.
     - the top's floorplan check on its placed and final databases (``make signoff``)
   * - R13
     - An APB access has crossed when mrst_n asserts, and the pclk side waits for an acknowledge that
       the reset has discarded.
     - blocks function
     - The pclk side completes it with PSLVERR once it sees the mclk reset.
     - ``+test=preset``
   * - S1
     - A write and then a read of the same beat, the read missing. The fill beats bring DRAM's old
       check bytes to the tracker before the merge reaches the bank, and the read decodes new data
       against them.
     - blocks function
     - Check bytes come only from ``cb_res``, after the fill and the merges sent before the lookup.
       The data read is issued only after the result.
     - ``+test=miss``
   * - S2
     - A partial write to one beat and then a full-line read. The line's one lookup bypasses the
       per-beat hazard check and returns check bytes without the RMW's merge.
     - blocks function
     - A line's lookup is held while an older partial write to that data line has its merge unsent.
     - ``+test=partial``
   * - S3
     - Sleep entry with ``fab_rsp_ready`` low. Closing ``ctl_rsp_ready`` at the sleep request stops the
       tracker from draining, so the channel never reaches idle.
     - blocks function
     - Only ``fab_req_ready`` closes at the sleep request, and ``ctl_rsp_ready`` closes at idle.
     - ``+test=sleep``
   * - S4
     - A flush of a sleeping channel. Nothing clocks the partition, so the flush never completes.
     - blocks function
     - A pending flush is a wake event and holds the sleep request low.
     - ``+test=flush``
   * - S5
     - A 32-entry tracker holds full rate only to about 28 cycles of controller latency, while loaded
       LPDDR5-6400 takes about 51 cycles (60 ns), 39 ns of it activation and read latency alone.
     - degrades a target
     - 64 entries, full rate up to 56 cycles of loaded latency.
     - ``+test=workload`` (latency 56)
   * - S6
     - A flush right after a posted write. Completion can be reported before the write has updated
       the cache, and its check bytes are then lost.
     - blocks function
     - The flush closes ``fab_req_ready`` and drains the queue, RMW slots and merges before it writes
       back and invalidates. Completion follows the last writeback beat accepted by the controller.
     - ``+test=flush``
   * - M1
     - A read of a beat and then a partial write of the same beat. The RMW holds compared with
       every busy slot, and a slot is taken when the partial write is accepted, so the read's
       lookup and issue wait for a merge that can come only after them. A partial write alone waits
       for itself.
     - blocks function
     - The operation hold applies only to slots whose lookup has been sent, and the issue hold only
       to slots whose old-beat read has issued, which are exactly the older partial writes.
     - ``make model``, ``+test=partial``
   * - M2
     - A lookup allocates an entry and fill beat 0 is written. A merge of word 0 then finds the way
       filling and is laid into the overlay after its word, so it never reaches the data macro and
       a later hit returns the old check bytes. A second lookup answered from the passing beats is
       lost the same way.
     - blocks function
     - A merge whose word has been filled, or is filled at the same edge, stalls until the entry
       retires and then proceeds as a hit. Waiting lookups are answered by replay reads after the
       whole fill.
     - ``make model``, ``+test=miss``
   * - M3
     - Two lookups wait on one entry, and fill beat 0 answers both in one cycle, while ``cb_res``
       carries one response per cycle. A hit's response can also meet a waiter's.
     - blocks function
     - Every response comes from a read of the data macro, hits and replays alike, so at most one
       falls due in a cycle.
     - ``make model``, ``+test=miss``
   * - P1
     - The plan answered lookups in order through a merge-register bypass and sent the decision into
       the partition in the cycle after the tag read. No failing case was shown.
     - none
     - The decision is registered in the bank at E2, ``cb_res`` is registered, carries an id and may
       come out of order. No bypass is needed, because the next operation's data access follows the
       previous write.
     - ``make model``, ``+test=miss``, signoff timing
   * - P2
     - A full write misses just before a flush. Its fill completes after the walk has passed its set,
       so the new check bytes are either invalidated at the end of the walk or left valid and flush
       busy never falls.
     - blocks function
     - The walk starts only when no operation, miss-buffer entry or writeback is left in the bank.
     - ``+test=flush``
   * - P3
     - The cache gate opened in the same cycle as any partition gate, so its enable flop took the
       wake inputs of all eight channels. At the first placement that path, from the port's input
       delay across the die to the central plain channel, had -124 ps at the slow corner.
     - blocks sign-off
     - The cache enable follows the registered partition enables and the banks' busy flags, so the
       cache gate opens one cycle after the first partition gate and closes one cycle after the
       last. No ``cb_`` transfer can reach a bank in that cycle, because a woken partition needs
       several edges before ``cb_op_valid`` or ``cb_fill_valid`` can rise, and a partition reports
       idle only with every ``cb_`` valid low and ``cb_mem_busy`` 0.
     - ``+test=sleep``, ``+test=workload``, signoff timing


Reset coverage
==============

Both resets have a minimum low time of 40 ns (specification, section Resets). ``mrst_n`` alone
clears every mclk flop, disables the channels, empties the cache without writeback and ends every
APB access with PSLVERR, while ``presetn`` alone clears only the APB slave and its half of the
crossing and leaves registers and traffic alone. The table maps each reset requirement to the
bench run that covers it. Every run passed at commit 0dc3d24.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - requirement
     - test and run
     - result
   * - ``mrst_n`` alone in mid-traffic
     - ``+test=mreset``: 40 ns pulses at random points of backpressured traffic until ``mrst_n``
       has fallen in all 16 valid and ready phases of the four ports. Every outbound valid and ready
       must be low 1 ps after the fall and at every edge of the reset, no transfer may happen, and
       no read from before the reset may be answered after it.
     - pass, 6 resets
   * - ``presetn`` alone in mid-traffic
     - ``+test=preset``: 40 ns pulses in every pclk cycle of a CTRL write and of a CARVE_BASE read,
       with traffic topped up before each. ``pready`` must be low, fabric and controller requests
       must still be taken while ``presetn`` is low, and CTRL keeps its value.
     - pass
   * - an access in the first cycle after ``mrst_n`` ends
     - ``+test=mreset``, ``+test=resets``: a fabric request and a stale ``ctl_rsp`` beat with
       ``ctl_req_ready`` high are held through the reset, and a CARVE_BASE write starts in the first
       pclk cycle. Every port must stay closed through mclk edge 4, the stale beat must then be
       taken, dropped and flagged in STATUS bit 3, and the fabric port must stay closed until
       ENABLE is set. Only an APB access set up within two pclk periods of the release may end in
       PSLVERR.
     - pass, stale beats taken at edge 5
   * - an access in the first cycle after ``presetn`` ends
     - ``+test=preset``: a CTRL read set up in the first pclk cycle must complete without PSLVERR
       and return the value before the reset, or the new one for a write that the reset cut.
       Fabric and controller traffic runs through the release.
     - pass
   * - each reset alone at its minimum length
     - ``mrst_n`` for exactly 40 ns in ``+test=mreset``, ``+test=preset`` and ``+test=flush``,
       ``presetn`` for exactly 40 ns in ``+test=preset``
     - pass
   * - both resets together at their minimum length
     - ``+test=resets``: both asserted together for 40 ns, and overlapping with each held for
       40 ns, in traffic and in every mclk cycle of an APB read. ``+test=registers`` pulses both
       after a scan shift.
     - pass
   * - from a random start state
     - ``+test=random +seed=1`` and ``+seed=2``: ``presetn`` alone, ``mrst_n`` alone and both
       together, 40 ns each, at points of the random traffic that the seed picks, with the rest of
       the traffic and the counters checked after them. The reset and random runs hold both resets
       for exactly 40 ns at power-on, which gate-level simulation starts from random flop contents.
       The same runs passed by hand at RTL from four random starts (Verilator
       ``+verilator+rand+reset+2``, seeds 2 to 5).
     - pass
   * - in each cycle of a transfer between clocks
     - ``+test=preset``: ``mrst_n`` in every mclk cycle of a CTRL write, a CARVE_BASE read and a
       CARVE_BASE write. An access caught before it completes must end with PSLVERR, and CARVE_BASE
       must read 0 afterwards, so a write performed again after the reset shows. ``presetn`` in
       every pclk cycle, as above. ``+test=resets``: both in every mclk cycle of a read.
     - pass
   * - ``mrst_n`` while every channel sleeps
     - ``+test=mreset``: the schedulers keep ``ctl_wake`` low through the reset, so only the reset
       opens the gates. The CARVE_BASE write that follows must be accepted, which it is not while a
       cache line is still valid.
     - pass

We read the interface specification's rule that the ports are sampled low "at least until the fifth
mclk edge" as low at edges 1 to 4, because ``ctl_rsp_ready`` of an idle channel is first sampled
high at edge 5. ``presetn`` was not swept in steps finer than a pclk cycle, because the pclk side
acts on it only at its next edge.

Each of these checks was seen to fail once by hand, on a wrong expectation or a bad input, and the
change was not kept. With the ``mrst_n`` pulse on the CARVE_BASE write shortened below its minimum,
the write was performed a second time after the reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``mrst_n`` low time
     - cycles of the sweep where CARVE_BASE read ``0x155`` after the reset
   * - 10 ns
     - 24
   * - 15 ns
     - 10
   * - 17 ns
     - 5
   * - 20, 25 and 40 ns
     - none

The specification derives 23.5 ns as the worst case, so the 40 ns minimum keeps its margin.
Gate-level simulation of the new checks has not been run yet. It runs with the next full sign-off.

Clock plan on the frozen outline
================================

The clock plan was derived again on the frozen outline from the routed run top-13h (specification,
section Clock insertion and skew), with SLVT trunk and tree buffers, ICGx4 gates, the SRAMs hung
on their banks' tree leaves and branches padded to within 30 ps of the latest mean. A third review
worked cases through it with top-13h's sign-off paths and clock report, the partition's clock view
(chan-7) and the kit's Liberty tables. Rows C are its findings. The fixes are proposed and are not
yet in the specification. Times are late-edge arrivals at SS with the 5% derate unless marked as a
mean.

Some of the plan held up. Worked with the new arrivals, every gate keeps over 600 ps of
clock-gating setup at SS and about 200 ps of hold at FF, and the cache gate's enable stays a
flop-to-flop path. The wake bound stays at the second rising edge. Scan shift through the root mux
keeps its lockup latches where the root changes, and the wider spread of means between banks costs
only hold buffers on the scan links at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 36 11 32 16

   * - id
     - case
     - severity
     - fix
     - test or run
   * - C1
     - The new insertion column adds means to late edges. Rebuilt from top-13h's late path with
       the kit's tables, a bank flop comes to about 558 ps, and to about 575 ps on a leaf that also
       clocks two SRAMs. The plan claims 550 ps at most.
     - degrades a target
     - State every segment as a late edge, with the figures worked below, and keep the leaf load
       of C4 out of the flops' leaves. The tree stage stops when its placement estimate of the late
       insertion passes 570 ps.
     - ``make clock-report`` (insertion, SS)
   * - C2
     - Padding to within 30 ps of the latest mean puts partition edge registers 26 to 36 ps below
       the top's mean, against the 30 ps allowed for port registers. Nothing in the flow holds the
       enable flops to the 15 ps that the plan states.
     - blocks sign-off
     - Pad the partitions and the ungated taps to within 10 ps of the top's flop-weighted mean.
       The 30 ps tolerance stays for branches that hold no port register.
     - ``make clock-report`` (port registers, SS and FF), ``make flat-timing``
   * - C3
     - The stack 25 + 30 + 25 ps fills the 80 ps allowed inside the top exactly. It leaves nothing
       for the error of the padding's placement estimate, which was about 60 ps on the register
       file's pad chain in top-13h.
     - blocks sign-off
     - Measure the branch means again on the routed extraction and correct the pad chains in the
       repair stage. Budget the top as 25 + 15 + 25 ps, so that 15 ps remains for that error.
     - ``make clock-report`` (skew top and block, SS and FF)
   * - C4
     - In the odd banks both SRAM clock pins go to the same leaf, which already drives 12 flops.
       That leaf gets 50 fF more and runs about 18 ps late. The SRAM inputs lose about 40 to 57 ps
       of hold against the SRAMs' fixed 50 ps hold time.
     - degrades a target
     - Give each SRAM clock pin a buffer of its own at leaf level, fed from the leaf's parent net,
       and clock the SRAMs about 20 ps before their bank's mean on purpose.
     - signoff ``hold/func/FF``, hold buffers counted by the repair stage, ``make clock-report``
   * - C5
     - The root mux is an AO22 with an inverter on its select. If the tester leaves ``mclk`` high
       when ``scan_en`` falls, every flop sees a rising edge while its SE input is still changing.
     - minor
     - Both clocks are stopped low while ``scan_en`` changes (integration notes, section Scan),
       and the scan shift simulation stops them low.
     - ``make scan-sim-top``
   * - C6
     - The section Clocking still pads to 10 ps and routes the trunk at double width. The scripts
       pad to 30 ps and keep each layer's own width. The quoted SLVT and ICGx4 delays are not the
       kit's figures.
     - minor
     - Correct the text to the scripts and to the kit's tables.
     - review of the specification

**C1.** The trunk row reads 215 to 238 ps, which are top-13h's gate arrivals (265.6 to 288.8 ps)
less the root. Those arrivals are means. On the late edge the cache gate's clock pin sees 310.0 ps
(four LVT delay buffers after ``clock_trunk_centre``), and the partition gates see about 288 ps, so
the trunk is 237 to 259 ps. The plan's sum for bank 6 (51 + 238 + 35 + 160 + 197 ps) is 681 ps,
while the sign-off path to ``u_bank6/u_pipeline/op_set[3]`` is 701.9 ps. We took that path stage
by stage and changed only what the plan changes. The kit's SS tables, at the loads and slews of
the path, give these savings (late):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - segment
     - top-13h
     - new plan
   * - ``mclk`` pin and root mux
     - 50.6 ps
     - 50.6 ps
   * - trunk to the partition gates, five SLVT BUFx16f (28.5 ps saved)
     - about 237 ps
     - about 209 ps
   * - trunk to the cache gate, three SLVT BUFx16f (17.5 ps saved), then three LVT delay
       buffers instead of four
     - 259.4 ps
     - about 216 ps
   * - cache gate, ICGx1 to ICGx4 SLVT at 2.5 fF (18.6 ps before derate)
     - 35.4 ps
     - about 21 ps
   * - gate output to the bank tap, four SLVT BUFx16f (23.0 ps saved)
     - 159.8 ps
     - about 137 ps
   * - tap to the flop, without the pad and the SRAM split level (42.6 ps), four SLVT levels
       (21.4 ps saved)
     - 196.7 ps
     - about 133 ps
   * - total to ``op_set[3]``
     - 701.9 ps
     - about 558 ps

The delay-match loop adds whole LVT BUFx4 stages of 25.5 ps. With the partition gates at about
259 ps and a threshold of 10 ps below their mean, two stages give 242 ps, which is too early, and
three give 267 ps. A leaf that also clocks two SRAMs (C4) is 17.6 ps later, which gives about
575 ps. The margin against 590 ps is therefore 15 to 32 ps, not 40 ps, and the plan's own column
(50 + 190 + 15 + 135 + 140 ps) cannot show it.

**C2.** The top's mean counts its mclk flops, and in top-13h's netlist 7,296 of them are in the
banks and 1,819 are on the ungated branch. Take the banks at L - 5 ps on average, where L is the
latest branch mean, and the ungated taps padded to L - 25 ps. The top's mean is then
0.8 (L - 5) + 0.2 (L - 25) = L - 9 ps. A partition padded to L - 28 ps is 19 ps below it. Its edge
registers lie 14.8 ps below its own mean (chan-7), so they sit 33.8 ps below the top's mean, and
the flat check of port registers against the top's mean fails. The plan's premise that region
means differ only by the trunk's 15 ps no longer holds once padding may leave 30 ps. The ungated
taps carry the enable flops, the pipeline registers and the port reset synchronizers on shared
leaves. In top-13h they already spanned from about -4 ps (``u_clock_ctrl/chan_enable[1]``) to
+48.2 ps (``u_port_rst_sync0/sync_q``) around the top's mean. ``clock_balance.tcl`` pads a branch
only by its mean, so it cannot bring these flops to within 15 ps.

**C3.** Inside the top the worst pair is an early cache or ungated sink (25 ps below a branch 30 ps
below the latest) and a late one (25 ps above the latest), 80 ps in all, which is the limit. The
padding measures its branches on placement parasitics. In top-13h the register file's branch was
padded to within 10 ps of the latest, yet it routed to 728.6 ps (mean) against a top mean of
650.4 ps, and it set both the 780.5 ps insertion and most of the 116.9 ps of skew. With the new
arrivals the register file's chain still spans about 400 ps of BUFx4 stages from the root to
L - 25 ps. At top-13h's rate of error (about 60 ps on a longer chain) it routes some 40 ps late,
and its latest sinks then lie about 95 ps after the earliest cache sink, against 80 ps. The padding also measures late edges (``arrival_max_rise``) while
the limits count means. That alone is small, but it is a second gap between what is padded and
what is checked.

**C4.** ``clock_balance.tcl`` joins each SRAM clock pin to the nearest leaf buffer of its bank and
sets no limit on that leaf's load. On top-13h's placement, the nearest leaf to both macros of
banks 1, 3, 5 and 7 is a single leaf (``clkbuf_leaf_12``, ``_9``, ``_17`` and ``_9`` of those banks)
that already drives 12 flops. Each SRAM clock pin is 25 fF, so that leaf's load goes from about
10 fF to about 64 fF. An SLVT BUFx16f at a 45 ps input slew then takes 41.5 ps instead of 24.7 ps
at SS, with a 54 ps output slew, so 12 flops and both SRAMs move 17.6 ps later. The SRAMs' hold
time is a fixed 50 ps at every corner (typical-only model). In top-13 the SRAM inputs kept 6 to
19 ps of hold at the tree stage with the SRAMs about 39 ps ahead of their flops (611.7 ps mean
against 650.4 ps in top-13h). On a leaf they are level with the flops, or 17.6 ps behind, so that
slack falls to about -20 to -50 ps. Up to 1,528 input pins (138 on each data macro, 53 on each tag
macro) then need hold buffers in the bank strips, where the repair stage's detailed route stopped
twice on pin access (DRT-1231 at cells of banks 4 and 6). The SRAM outputs had at least 464.7 ps of
setup slack, so an SRAM clock some 20 ps ahead of its bank's mean costs nothing there.

**C5.** ``u_mclk_mux`` computes ``clk_b & select | clk_a & ~select``. At the end of shift the
tester normally leaves ``scan_clk`` low. If ``mclk`` is stopped high, the fall of ``scan_en``
switches the output from 0 to 1. If both clocks are high, the term with ``scan_clk`` drops at once,
while the term with ``mclk`` rises only after the inverter, so the output drops for about one
inverter delay and then rises. Either way a rising edge enters the tree while ``scan_en`` is still
travelling to the flops' SE pins and to the gates' test enables. Each flop then captures D or SI
depending on which arrives first. The integration notes ask only that the clocks be stopped, not
at which level.

**C6.** The section Clocking says that ``clock_balance.tcl`` pads every branch to within 10 ps of
the latest and that the trunk is routed at double width. The script pads to within 30 ps (target
20 ps below the latest, none within 30 ps), and ``clock_trunk.tcl`` keeps each layer's width after
the DRC misses of run top-6. The plan quotes BUFx16f at 29.0 ps (SLVT) against 34.1 ps (LVT) into
46 fF at a 20 ps slew. The kit's SS tables give 32.4 ps and 38.4 ps (rise), which is the same ratio
of about 16%. The ICGx4 SLVT is 18.6 ps at the cache gate's load, not 15 ps.
