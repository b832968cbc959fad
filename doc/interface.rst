======================================
Collioure-IECC interface specification
======================================

The block ``iecc`` has eight independent channels. Each channel takes 16-byte beats from the fabric,
issues them to its channel scheduler with check bytes kept in a carve-out of the same DRAM, and
returns every read beat checked and corrected. Writes are posted. The APB3 register block holds
each channel's carve-out base, enable, flush command, error counters and first failing address.
This page gives everything that is seen at the ports and registers, and a testbench is written from
it.

Channel c of every per-channel vector is slice c, for example ``fab_req_addr[40*c+39:40*c]`` and
``fab_rsp_status[2*c+1:2*c]``. The channels share no data path, and nothing on one channel's ports
depends on the order of events on another, except through the registers.


Ports
=====

All ``fab_`` and ``ctl_`` ports are synchronous to ``mclk``. The APB ports are synchronous to
``pclk``.

Fabric (north edge)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - width
     - meaning
   * - ``fab_req_valid[7:0]``
     - in
     - 1 per channel
     - request beat offered. Also a wake event for a sleeping channel.
   * - ``fab_req_ready[7:0]``
     - out
     - 1
     - the channel accepts a request beat
   * - ``fab_req_addr``
     - in
     - 40
     - channel-local byte address, bits 3:0 ignored
   * - ``fab_req_write[7:0]``
     - in
     - 1
     - 1 write, 0 read
   * - ``fab_req_wdata``
     - in
     - 128
     - write data, byte k in bits ``[8k+7:8k]``
   * - ``fab_req_wstrb``
     - in
     - 16
     - byte strobes, bit k for byte k
   * - ``fab_rsp_valid[7:0]``
     - out
     - 1
     - read response beat offered
   * - ``fab_rsp_ready[7:0]``
     - in
     - 1
     - the fabric accepts a response beat
   * - ``fab_rsp_rdata``
     - out
     - 128
     - read data
   * - ``fab_rsp_status``
     - out
     - 2
     - 0 OK, 1 corrected, 2 uncorrectable, 3 address error

Controller (south edge)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - width
     - meaning
   * - ``ctl_req_valid[7:0]``
     - out
     - 1 per channel
     - request beat offered to the scheduler
   * - ``ctl_req_ready[7:0]``
     - in
     - 1
     - the scheduler accepts a request beat
   * - ``ctl_req_addr``
     - out
     - 40
     - channel-local byte address, bits 3:0 zero
   * - ``ctl_req_write[7:0]``
     - out
     - 1
     - 1 write, 0 read
   * - ``ctl_req_wdata``
     - out
     - 128
     - write data (no meaning for reads)
   * - ``ctl_req_wstrb``
     - out
     - 16
     - byte strobes of a write, zero for reads
   * - ``ctl_rsp_valid[7:0]``
     - in
     - 1
     - read data beat offered by the scheduler
   * - ``ctl_rsp_ready[7:0]``
     - out
     - 1
     - the channel accepts a read data beat
   * - ``ctl_rsp_rdata``
     - in
     - 128
     - read data as stored in DRAM
   * - ``ctl_wake[7:0]``
     - in
     - 1
     - high while the channel is out of self-refresh

APB, clocks, resets and scan (west edge)
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - width
     - meaning
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to mclk
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``paddr``
     - in
     - 12
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, meaningful in the completion cycle of a read
   * - ``pready``
     - out
     - 1
     - completion
   * - ``pslverr``
     - out
     - 1
     - error, meaningful while ``pready`` is high
   * - ``mclk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``mrst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - 1 selects mode ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - chains ``[4c+3:4c]`` of partition c, ``[35:32]`` of the top. The RTL ties ``scan_out`` to
       0, and the final netlist carries the chains (integration notes, section Scan).


Handshakes
==========

Every ``fab_`` and ``ctl_`` interface is valid and ready. A beat is transferred at a rising edge of
mclk at which both are high. These rules hold on both sides:

* Once valid is high, the sender keeps it high and keeps the payload stable until the transfer.
* Ready may rise and fall at any time, whether or not valid is high.
* A valid never waits for ready. The block's readies and valids come from flops and do not depend
  combinationally on the other side's signals.
* The fabric accepts responses without waiting for ``fab_req_ready``, and the scheduler accepts
  requests and returns read data without waiting on anything but its own state and DRAM.

Each channel drives its two readies as follows. A condition set by a register write takes effect
within that write's APB transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ready
     - low in the cycle after edge n when any of these holds at edge n
   * - ``fab_req_ready``
     - CTRL.ENABLE is 0. A flush is pending (CTRL.FLUSH reads 1). ``ctl_wake`` and
       ``fab_req_valid`` were both low at edge n-1. The channel has stopped taking beats from its
       two-entry receive buffer, because its queue of ``QUEUE_DEPTH`` beats (12) is full, its
       operation FIFO is full or a partial write finds both RMW slots busy, and one more beat at
       edge n would fill the buffer. The channel sleeps or is in reset.
   * - ``ctl_rsp_ready``
     - The response path is held by ``fab_rsp_ready``, and one more beat at edge n would leave two
       controller beats waiting in the channel's two-entry input buffer. An address-error read is
       among the next three responses in read order, and the controller beats that the channel
       holds, with one more if ready is high, already answer every read ahead of it. The channel is
       about to sleep (``ctl_wake`` and ``fab_req_valid`` low, no flush pending, nothing accepted
       left to complete and every outbound valid low), sleeps, or is in reset.

In every other cycle the ready is high, except that ``fab_req_ready`` stays low one more cycle after
a flush ends.

The first rule for ``fab_req_ready`` means that while ``ctl_wake`` is low a burst that follows a
cycle without ``fab_req_valid`` is accepted at the second edge that samples its valid, at the
earliest. The address-error rule for ``ctl_rsp_ready`` keeps a data beat from waiting inside the
channel behind a status-3 response, so that the hit read figure holds for every read.
``ctl_rsp_ready`` does not depend on outstanding reads, so a beat with no outstanding read is
accepted (section Controller requests and responses).

While mrst_n is low, every ``fab_req_ready``, ``fab_rsp_valid``, ``ctl_req_valid`` and
``ctl_rsp_ready`` is low, from the moment mrst_n falls. While a channel sleeps, the same four
signals of that channel are low.


Fabric requests and responses
=============================

Addresses and errors
--------------------

The channel's carve-out base is ``carve_base = CARVE_BASE << 12``. A request with address A below
``carve_base`` is a data access. A request with A at or above ``carve_base`` is an address error. An
address-error read gets a response with status 3 and rdata 0 in its place in read order, and is
never issued to the controller. An address-error write is dropped, counted in ADDR_ERR_COUNT and
logged in the first-failure log.

Reads
-----

Every read beat gets exactly one response, in the order the reads were accepted, with the data and a
status. Each 64-bit half is decoded on its own with the Hsiao (72,64) code given in the
specification, section Hsiao (72,64) code.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - status
     - meaning
     - rdata
   * - 0 OK
     - both halves decode with syndrome 0
     - as stored
   * - 1 corrected
     - at least one half had a single-bit error, none was uncorrectable
     - with the bit corrected
   * - 2 uncorrectable
     - at least one half had an uncorrectable syndrome, or was poisoned
     - as read from DRAM for that half, the other half as for its own outcome
   * - 3 address error
     - A at or above ``carve_base``
     - 0

A corrected or uncorrectable read is counted once in CORR_COUNT or UNCORR_COUNT and offered to the
first-failure log.

Writes
------

A write is posted. It completes at its ``fab_req`` handshake and gets no response. A half of a beat
(bytes 7:0 or 15:8) whose eight strobes are all 1 or all 0 is full, and a beat with both halves full
is a full write. ``wstrb = 0`` is a full write that touches nothing. A beat with a half whose strobes
are mixed is a partial write.

A full write goes to the controller with its own data and strobes. A partial write reads the old
beat, corrects it, merges the new bytes by strobe, re-encodes and writes the whole beat with
``ctl_req_wstrb = 16'hFFFF``. If the old beat has an uncorrectable half that the new strobes do not
cover completely, that half is written poisoned and every later read of the beat reports
uncorrectable, as long as the stored word takes no further error. The old beat's decode is counted
and logged as for a read, with the write's address.


Controller requests and responses
=================================

The channel sends these beats on ``ctl_req``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 32 14 26

   * - beat
     - write
     - address
     - wstrb
     - wdata
   * - data read
     - 0
     - A with bits 3:0 zero
     - 0
     - no meaning
   * - full write
     - 1
     - A
     - as received
     - as received
   * - partial write, old beat read
     - 0
     - A
     - 0
     - no meaning
   * - partial write, merged write
     - 1
     - A
     - ``16'hFFFF``
     - merged beat
   * - fill read of an ECC line
     - 0
     - ``carve_base + (A[39:9] << 6) + 16*w``, w = 0 to 3 in order
     - 0
     - no meaning
   * - writeback of an ECC line
     - 1
     - ``carve_base + (line << 6) + 16*w``, w = 0 to 3 in order
     - ``16'hFFFF``
     - cached check bytes

Data beats are issued in the order the fabric requests were accepted, except the merged write of a
partial write, which is issued later. A merged write is always issued before any later access to the
same beat. Fills and writebacks are issued ahead of waiting data beats. For a line that is evicted
dirty, its four writeback beats come before the four fill reads of the line that replaces it, and a
fill of a line whose writeback is still queued comes after that writeback. The check bytes of a
beat are at bytes ``8*A[6] + 2*A[5:4]`` (low half) and ``8*A[6] + 2*A[5:4] + 1`` (high half) of
ECC-line word A[8:7].

The block relies on three properties of the scheduler:

* It returns the reads of one channel in the order it accepted them, one beat per read.
* It keeps the order between accesses to the same address.
* It completes every request it accepts, whether or not ``ctl_wake`` is high.

A ``ctl_rsp`` beat that arrives while the channel has no outstanding read is accepted and dropped,
and sets STATUS bit 3. A read is outstanding from the edge after its ``ctl_req`` handshake until
the ``ctl_rsp`` handshake of its beat, so a beat at the edge of the ``ctl_req`` handshake does not
answer it.


Figures at the ports
====================

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - figure
     - definition
     - design
     - measured
     - limit
   * - throughput
     - read data beats on ``fab_rsp`` plus write data beats on ``fab_req``, times 16 B, summed over
       channels, in steady state with full-line hit traffic, every ready high and a controller read
       latency of 56 cycles
     - 108.8 GB/s
     - 108.84 GB/s
     - at least 108.8 GB/s
   * - hit read cycles
     - for a read beat whose check bytes were cached, from the edge of its ``ctl_rsp`` handshake
       (edge t) to the first edge at which its ``fab_rsp_valid`` is sampled high, when every older
       read has been answered on ``fab_rsp`` by edge t
     - 4 (edge t+4)
     - 4
     - at most 4
   * - wake cycles
     - for a sleeping channel, from the first edge that samples a wake event high (``ctl_wake`` or
       ``fab_req_valid`` rising, or a FLUSH write) to the first edge that samples the channel's
       ``ctl_rsp_ready`` high. For a FLUSH write that first edge is the one after the edge that
       performs the write, and it comes before the write's APB completion.
     - 2
     - 2
     - at most 3

The measured column is the worst case of the testbench in the sign-off run of top-13h, the
throughput from its sustained workload (``test=workload``).

The throughput holds with any mix of full-line reads and writes that hit. Partial writes and misses
run slower. A channel's controller read latency is counted from the ``ctl_req`` handshake of a read
to the ``ctl_rsp`` handshake of its data.


Sleep and wake
==============

A channel may sleep when ``ctl_wake`` and ``fab_req_valid`` are both low and no flush is pending.
It first closes ``fab_req_ready``, then completes everything it has accepted, with ``ctl_rsp_ready``
still following its own flow control, and stops its clock only when nothing is outstanding and no
valid is high on its ports. While it sleeps, ``fab_req_ready``, ``fab_rsp_valid``, ``ctl_req_valid``
and ``ctl_rsp_ready`` are low, and STATUS bit 1 reads 1.

A wake event wakes the channel. ``ctl_wake`` rising, ``fab_req_valid`` rising and a FLUSH write are
the wake events. If the first edge that samples the event is edge k, the channel is clocked again at
edge k+1 and its ports reopen after it. A fabric request that woke the channel is accepted when
``fab_req_ready`` rises, if the channel is enabled, and is then issued on ``ctl_req`` whether or not
``ctl_wake`` is high.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - effect at the ports
     - minimum low time
   * - ``mrst_n``
     - The four outbound valids and readies of every channel fall at once and are sampled low at
       least until the fifth mclk edge after release (edge 1 is the first edge after mrst_n
       rises). Every accepted beat is lost, the cache is emptied
       without writeback, and every register returns to 0, so the channels are disabled. APB
       accesses complete with PSLVERR.
     - 40 ns
   * - ``presetn``
     - ``pready`` is low and no access is taken. The registers and all traffic are unaffected.
     - 40 ns

Because an mclk reset drops the cache's dirty check bytes, DRAM holds after it the check bytes of
the last writeback of each ECC line. A later read is decoded against those bytes. A beat written
since its ECC line was last written back is therefore reported with whatever status its new data
gives against the old check bytes, and a flush before the reset avoids this.


Registers
=========

APB access
----------

The slave follows APB3. It takes an access at the first pclk edge that samples ``psel`` high while
it is idle, which for an APB3 master is the edge that ends the setup phase, and it does not look at
``penable``. The master must hold ``psel``, ``penable``, ``paddr``, ``pwrite`` and ``pwdata`` until
``pready`` is high (APB Slave Verilog Code with Read/Write Testbench, section Adding a wait state
with PREADY), and must not hold ``psel`` high after the completion except to start the next
access. Bits 1:0 of ``paddr`` are ignored.

An access to ``0x000`` to ``0x0FF`` is performed on mclk, and PREADY is low until it has been.
While neither reset is asserted it takes three wait states after an idle bus cycle and four when
its setup phase follows at once the completion of an access that crossed to mclk, with one more for
each synchronizer that resolves late, so never fewer than three or more than six. An access to
``0x100`` or above, and every access while the mclk domain is in reset, completes with PSLVERR and
no wait state. A write to CTRL has taken effect at the channel's ports by the time its APB transfer
completes.

Map
---

Channel c has a block of eight 32-bit registers at byte address ``0x20*c``, c = 0 to 7, so every
word of ``0x000`` to ``0x0FF`` is mapped. Every field resets to 0 on mrst_n, and unlisted bits read
0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 9 17 15 59

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - CTRL
     - rw
     - bit 0 ENABLE, opens the fabric port. Bit 1 FLUSH, writing 1 starts a flush and it reads 1
       until the flush has completed. Writing 0 to FLUSH has no effect.
   * - 0x04
     - CARVE_BASE
     - rw
     - bits 27:0, carve-out base address bits 39:12
   * - 0x08
     - STATUS
     - ro, bit 3 w1c
     - bit 0 enabled (CTRL.ENABLE), bit 1 asleep (the channel's clock is stopped), bit 2 flush busy
       (CTRL.FLUSH), bit 3 spurious controller response seen (write 1 clears), bit 4 the bank holds a
       valid line
   * - 0x0C
     - CORR_COUNT
     - ro, write clears
     - bits 15:0, corrected beats, saturating at 0xFFFF
   * - 0x10
     - UNCORR_COUNT
     - ro, write clears
     - bits 15:0, uncorrectable beats, saturating at 0xFFFF
   * - 0x14
     - ADDR_ERR_COUNT
     - ro, write clears
     - bits 15:0, address-error beats (reads and writes), saturating at 0xFFFF
   * - 0x18
     - FAIL_ADDR
     - ro
     - bits 31:0, address bits 31:0 of the first failing beat (bits 3:0 read 0)
   * - 0x1C
     - FAIL_INFO
     - ro, bit 31 w1c
     - bits 7:0 address bits 39:32, bits 9:8 kind (1 corrected, 2 uncorrectable, 3 address error),
       bit 31 valid (write 1 clears)

Any write to a counter clears it, whatever the data. FAIL_ADDR and FAIL_INFO log the first error
event after the valid bit was last cleared. Later events are counted but not logged while valid is
1. While valid is 0, FAIL_ADDR and FAIL_INFO read 0. Writes to read-only fields are ignored without
error. An error event is counted and logged a few mclk cycles after it happens, so a testbench
reads the counters once the traffic that it checks has drained. A decode error is an event when the
beat is decoded, and an address error when the beat reaches the head of the channel's queue, so an
address-error beat can be counted and logged ahead of a decode error of an older read.

PSLVERR
-------

An access that gets PSLVERR changes nothing, and a read that gets it returns ``prdata`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - access
   * - ``paddr`` from ``0x100`` to ``0xFFF``
     - read or write
   * - CARVE_BASE written with ``pwdata[27:0]`` = 0 or above ``0x1C71C71``
     - write
   * - CARVE_BASE written while CTRL.ENABLE is 1
     - write
   * - CARVE_BASE written while STATUS bit 4 is 1
     - write
   * - CARVE_BASE written while a flush is pending (STATUS bit 2 is 1)
     - write
   * - CARVE_BASE written while the channel's bank still has an operation or a memory request in
       progress
     - write
   * - CTRL written with bit 0 = 1 while CARVE_BASE is 0
     - write
   * - any access while the mclk domain is in reset
     - read or write

The base limit ``0x1C71C71`` is the largest value for which the carve-out ends within 128 GiB.
STATUS bit 4 is also 1 while a line is being filled. To change a base, software clears ENABLE,
writes FLUSH and waits until it reads 0, then writes CARVE_BASE and sets ENABLE again. The block
refuses a base write while the channel is enabled, a line is valid or being filled, a flush is
pending or the bank is busy, but it does not check for beats that were accepted before the channel
was disabled and are still in the queue, which is why the flush comes first. A CTRL write that gets
PSLVERR changes neither ENABLE nor FLUSH.


Concurrent requests
===================

These tables give the outcome wherever two requests meet on one address or resource. Beats meet on
the same beat when A[39:4] is equal, on the same data line when A[39:6] is equal and on the same ECC
line when A[39:9] is equal, all within one channel. "Earlier" means accepted earlier at the fabric
port. Where the order is free, every listed outcome is correct.

Same beat
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - read, then full write
     - The read returns the data from before the write, with the status of that data. This holds
       when the read misses the cache, because the write is issued after the read.
   * - full write, then read
     - The read returns the write's bytes in the halves it covers and the older bytes elsewhere,
       with status OK unless DRAM corrupted them. This holds when the read misses, because the
       write's check bytes are merged into the fetched line before the read is answered.
   * - two full writes
     - Both are issued in order. A later read returns the second write's halves over the first's,
       with status OK.
   * - partial write, then read
     - The read waits until the partial write's merged write has been issued and its check bytes
       merged, and returns the merged beat.
   * - partial write, then partial write
     - The second reads the first's merged beat, so a later read returns the second's bytes over the
       first's over the old beat.
   * - read, then partial write
     - The read returns the old beat. The partial write merges over the same old beat.
   * - full write, then partial write
     - The partial write merges over the full write's data.
   * - partial write, then full write
     - The full write is issued after the partial write's merged write, so it wins in the halves it
       covers.
   * - partial write over a beat with an uncorrectable half
     - The half is poisoned unless the new strobes cover it completely. The old beat is counted as
       uncorrectable.

Same data line, same ECC line, same set
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - reads of several beats of one line, with a write to the line between them
     - Reads after the write see the write's check bytes, and every beat decodes correctly.
   * - partial write to one beat, then a read of the whole line
     - The line's reads wait until the partial write's check bytes are merged. The written beat
       returns the merged data and the others their own, all with status OK.
   * - writes to different beats of one line
     - Each beat's check bytes are updated on their own, and none is lost.
   * - accesses to different data lines of one ECC line
     - Performed one at a time in request order. Every merge keeps the other lines' check bytes.
   * - a line evicted dirty and then needed again
     - Its writeback is issued before its fill, and the controller's order per address returns the
       written-back check bytes.
   * - two misses in one set
     - The second miss takes the other way. Both lines are filled correctly. A third miss to the set
       while both ways are filling waits until one fill completes.
   * - many misses, miss buffer full
     - The bank stops taking operations until an entry frees, and the fabric port closes when the
       channel's queue fills. Nothing is lost and every order above is kept.

Control and resources
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - FLUSH written during traffic
     - ``fab_req_ready`` falls. Every beat accepted before it is completed and its check bytes reach
       the cache, then every dirty line is written back and the cache is emptied. FLUSH reads 0 only
       after the last writeback beat has been accepted on ``ctl_req``. Beats held at the port are
       accepted afterwards.
   * - FLUSH written while a flush is busy
     - No effect. One flush runs.
   * - FLUSH written to a sleeping channel
     - The channel wakes, flushes, and may sleep again afterwards.
   * - ENABLE cleared during traffic
     - ``fab_req_ready`` is low by the end of the APB write. Beats accepted earlier complete.
   * - CARVE_BASE written during traffic
     - PSLVERR if the channel is enabled, holds or fills a line, has a flush pending or has its bank
       busy, and the base and the traffic are unchanged.
   * - wake event during sleep entry
     - Sleep entry is cancelled and the ports reopen. No beat is lost or transferred twice.
   * - wake event in the cycle the clock would stop
     - The wake wins and the clock does not stop.
   * - fabric request to a sleeping channel
     - The channel wakes, ``fab_req_ready`` is sampled high at edge k+2 at the earliest (edge k
       samples the valid), and the beat is issued on ``ctl_req``.
   * - fabric request to a disabled channel
     - ``fab_req_ready`` stays low, and the channel stays clocked while the valid is held.
   * - controller response with no outstanding read
     - Accepted and dropped. STATUS bit 3 is set and no fabric response is made.
   * - counter clear and an event in the same mclk cycle
     - The counter reads 1.
   * - FAIL_INFO valid clear and an error event in the same mclk cycle
     - The log holds the new event.
   * - a decode error and an address error in the same cycle
     - Both are counted. The log takes the decode error.
   * - a register read and traffic events
     - The read returns the value at one mclk cycle during the access. Events of the last few cycles
       may or may not be included.

Resets during handshakes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - mrst_n during a fabric request
     - ``fab_req_ready`` falls with mrst_n and no beat is accepted during the reset. A beat accepted
       before it is lost. A read gets no response and a write may or may not have been issued.
   * - mrst_n during a fabric response
     - ``fab_rsp_valid`` falls with mrst_n. The offered beat is not transferred and no earlier read
       is answered afterwards.
   * - mrst_n during a controller request
     - ``ctl_req_valid`` falls with mrst_n, and the offered beat is not transferred. The scheduler is
       reset with mrst_n and discards the beats it accepted.
   * - mrst_n during a controller response
     - ``ctl_rsp_ready`` falls with mrst_n and no beat is accepted during the reset. A response that
       arrives after the reset for a read from before it is spurious.
   * - mrst_n during an APB setup phase, or an access phase before it has crossed
     - The access completes with PSLVERR without crossing.
   * - mrst_n during an APB access that has crossed
     - The access completes with PSLVERR. The registers are reset whether or not a write was
       performed.
   * - mrst_n in the completion cycle of an APB access
     - Order free. It completes with its own result or with PSLVERR.
   * - an APB access started within two pclk periods after mrst_n rises
     - Order free. It completes normally or with PSLVERR. Later accesses complete normally.
   * - presetn during an APB setup or access phase
     - ``pready`` stays low and the access is abandoned. A write that had crossed has taken effect,
       one that had not has not. The first access after release completes normally, possibly with
       extra wait states.
   * - presetn during fabric or controller traffic
     - No effect.
   * - mrst_n and presetn together or overlapping
     - Each port behaves as under its own reset. After both are released, the first APB access
       completes normally, and the fabric port opens once the channel is programmed and enabled.
