============================
Collioure-IECC specification
============================

Collioure-IECC is the in-band ECC engine of an eight-channel LPDDR5-6400 controller. It sits between
the SoC fabric and the eight channel schedulers and protects every channel with a SEC-DED (72,64)
code. The check bytes live in the same DRAM as the data, in a carve-out at the top of each channel
that takes one byte for every eight bytes of data, so no extra DRAM devices are needed. The block is
signed off in ASAP7 at 850 MHz (SS, 0.63 V, 100 C, 5% OCV, and hold at FF as well) with
OpenROAD-flow-scripts.

Each channel has its own partition, ``iecc_chan``, which is hardened once and placed eight times. A
partition queues the fabric's 16-byte beats, finds each line's check bytes, encodes writes, decodes
and corrects reads and performs the read-modify-write of partial writes. The top, ``iecc``, holds a
cache of check bytes with one bank per channel, the APB3 register block and the clock control. Reads
that hit the cache leave at the full rate of one beat per channel per cycle, and the cache is what
keeps the carve-out traffic off the DRAM for ordinary streams.

This document is the specification with its floorplan and clocking. What is seen at the ports and
registers is specified in the interface specification, and the integration notes give the rules
for the SoC around the block. It is written from the requirements and the architecture plan. Where
it settles a question that the plan left open it says so, and where it changes the plan it points
to the row of the design review that gives the failing case.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 12 40

   * - level
     - module
     - instances
     - cells, first synthesis
     - contents
   * - partition
     - ``iecc_chan``
     - ``u_chan0`` to ``u_chan7``
     - 62,451 each
     - edge registers, request queue, classify and encode, operation former, issue, read tracker,
       decode and correction, RMW unit, sleep and flush control
   * - top
     - ``iecc``
     - one
     - about 4,960 per bank
     - eight cache banks (``iecc_bank``, ``u_bank0`` to ``u_bank7``) with 16 SRAM macros, register
       file (``u_regs``), APB slave (``u_apb``), clock control (``u_clock_ctrl``), reset
       synchronizers, port buffers

The partitions are instantiated one by one, without a generate loop, so their instance names are
exactly ``u_chan0`` to ``u_chan7``. The RTL is SystemVerilog with one module per file under
``rtl/``, named after its module.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - clock
     - source port
     - period
     - used by
   * - ``mclk``
     - ``mclk``
     - 1.176 ns (850 MHz)
     - every flop and SRAM except the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to mclk
     - the APB slave and its half of the crossing
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns, shift only
     - every flop, in mode ``shift``

There are two modes, ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). The resets are
``mrst_n`` for the mclk domain and ``presetn`` for the pclk domain. Both are active low, assert
asynchronously and are released through a synchronizer (``u_mrst_sync``, ``u_prst_sync``). Every
other flop has a synchronous active-low reset, because ASAP7 has no scan flop with an asynchronous
reset, and flops that only carry data (queue payload, pipeline payload) have no reset at all. The
partition sees its clock as ``clk`` and its reset as ``rst_n``, already synchronized and pipelined
by the top. Its SDC names that clock ``mclk`` in ``func`` and ``scan_clk`` in ``shift``.

The sizing parameter is ``QUEUE_DEPTH`` of ``iecc_chan``. It is planned at 16 and accepted from 8 to
24, and it is set once after the first synthesis to bring the total nearest 193,000 cells. It is
never overridden at instantiation. Queue depth changes only how many misses a channel hides behind
its queue, never the function. The first synthesis was run at 16, and the figures in section Sizes
and margins are for that depth.

The names that constraints and scripts look for are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - object
     - name
   * - root clock muxes
     - ``u_mclk_mux`` (mclk or scan_clk), ``u_pclk_mux`` (pclk or scan_clk)
   * - regional clock gates
     - ``u_gate_chan0`` to ``u_gate_chan7``, ``u_gate_cache`` (module ``iecc_clock_gate``, kit cell
       inside as ``u_icg``)
   * - gate enable flops
     - ``en_chan_q[c]`` and ``en_cache_q`` in ``iecc_clock_ctrl`` (``u_clock_ctrl``)
   * - SRAM macros
     - ``u_tag_ram/u_ram`` and ``u_data_ram/u_ram`` inside each of ``u_bank0`` to ``u_bank7``
   * - reset synchronizers
     - ``u_mrst_sync`` (mclk), ``u_prst_sync`` (pclk), ``u_mrst_pclk_sync`` (the mclk reset seen on
       pclk), ``u_port_rst_sync0`` to ``u_port_rst_sync7`` (port gating of channel c, beside its
       ports)


Address map and code
====================

Addresses
---------

Every address in this block is a byte address local to one channel. A beat is 16 bytes, and bits 3:0
of a request address are ignored. A data line is the 64 bytes of four beats (A[5:4] is the beat in
the line). The carve-out base is held in units of 4 KiB, so ``carve_base = {cfg_base, 12'b0}`` for
the 28-bit register value ``cfg_base``.

The data region is ``[0, carve_base)`` and the carve-out is ``[carve_base, carve_base +
carve_base/8)``. One base register places both regions, and they can never overlap. A request with
A at or above ``carve_base`` is an address error and is never issued to the controller.

A (72,64) code gives two check bytes per beat and eight per data line. One 64-byte ECC line of the
carve-out holds the check bytes of eight data lines (512 data bytes) and fills four macro words of
the cache. For a data address A:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - field
     - value
   * - ECC line address
     - ``carve_base + (A[39:9] << 6)``
   * - cache set
     - A[13:9]
   * - tag
     - A[36:14] (23 bits)
   * - macro word
     - A[8:7], and the beat of the ECC line at ``ecc_addr + 16*w`` is macro word w
   * - half of the macro word
     - A[6], the data line's eight check bytes are bytes ``[8*half +: 8]`` of the word
   * - the beat's two check bytes
     - bytes ``8*half + 2*b`` (data bits 63:0, strobes 7:0) and ``8*half + 2*b + 1`` (data bits
       127:64, strobes 15:8) of the word, with b = A[5:4]

Byte k of a 128-bit word is bits ``[8k+7:8k]``. The tag covers A[36:14], so every data address must
lie below 2^37 (128 GiB). A base is therefore legal when ``cfg_base`` is not zero and the carve-out
ends within 128 GiB:

.. math::

   4096 \cdot \mathrm{cfg\_base} \cdot \tfrac{9}{8} \le 2^{37}
   \quad\Rightarrow\quad
   \mathrm{cfg\_base} \le \lfloor 29826161.8 \rfloor = 29826161 = \mathtt{0x1C71C71}

The architecture plan stated the range only as a rule. The number above is the one the register
file checks.

Worked example
--------------

Take a channel with 2 GiB of DRAM. The largest base whose carve-out fits is
``floor(2^31 * 8/9 / 4096) = 466033``, so we program ``cfg_base = 0x71C71``. Then ``carve_base =
0x71C7_1000``, the data region is the first 1,908,871,168 bytes and the carve-out ends at
``0x7FFF_F200``, which leaves 3,584 bytes of the channel unused.

A read of ``A = 0x5ABC_DE70`` is below the base, so it is legal. Its fields are set 15, tag
``0x16AF3``, macro word 0, half 1 and beat 3. The ECC line is at ``0x7D1E_ABC0`` (``0x7C71_1000 +
(0x5ABC_DE70 >> 3)`` with the low six bits cleared), and the beat's check bytes are bytes 14 (low
64-bit word) and 15 (high word) of macro word 0 of that line. If the line is not cached, the bank
fetches it with four reads at ``0x7D1E_ABC0``, ``0x7D1E_ABD0``, ``0x7D1E_ABE0`` and
``0x7D1E_ABF0``.

The address-error rule is what stops the overlap of the review's case R4. With ``carve_base =
0x1C_0000_0000`` (``cfg_base = 0x1C00000``, legal because 126 GiB fits), the beat at
``0x1F_FFFF_FFC0`` lies inside the carve-out and gets an address error instead of being written over
check bytes.

Hsiao (72,64) code
------------------

Each 64-bit half of a beat is coded on its own. Data bit i has an 8-bit column H[i]:

* for i from 0 to 55, H[i] is the i-th value, counting from 0 in increasing order, among the 56
  byte values with exactly three bits set (``0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16, 0x19``, and so
  on up to ``0xE0``).
* for i from 56 to 63, H[i] is the (i-56)-th value with exactly five bits set (``0x1F, 0x2F, 0x37,
  0x3B, 0x3D, 0x3E, 0x4F, 0x57``).

Check bit j is the XOR of the data bits i whose column has bit j set. The check bits are their own
columns, so every column of the full (72,64) matrix has odd weight, and the rows carry between 21
and 28 data bits each. The syndrome is the stored check byte XOR the check byte recomputed from the
data read.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - syndrome
     - outcome
     - data passed on
   * - 0
     - OK
     - as read
   * - equal to H[i]
     - corrected
     - bit i flipped
   * - exactly one bit set
     - corrected (a check bit flipped)
     - as read
   * - anything else
     - uncorrectable
     - as read (raw)

Some values for checking an encoder: data ``0x0000_0000_0000_0001`` has check byte ``0x07``,
``0x0123_4567_89AB_CDEF`` has ``0x42``, ``0xFFFF_FFFF_FFFF_FFFF`` has ``0xD8`` and
``0xDEAD_BEEF_CAFE_F00D`` has ``0xD2``. With ``0x0123_4567_89AB_CDEF`` stored under ``0x42``, a flip
of data bit 5 gives syndrome ``0x15`` (H[5]) and is corrected, flips of bits 5 and 9 give ``0x09``
and are uncorrectable, and a flip of check bit 4 gives ``0x10`` and is reported as corrected.

Statuses and poison
-------------------

A read beat leaves with a two-bit status: 0 OK, 1 corrected, 2 uncorrectable, 3 address error. A
beat's status is the worse of its two words (uncorrectable over corrected over OK). An address-error
read returns data 0.

A partial write needs its old beat. When a word h of the old beat is uncorrectable and the new
strobes of half h are not all set, the old bytes that survive the merge cannot be trusted. The check
byte written for word h is then the encoded check byte XOR ``0x03``, so every later read of that
word sees an even-weight syndrome and reports uncorrectable. When the new strobes of half h are all
set, the half is written whole and is not poisoned. Note that poison holds only while the stored
word takes no further error. The poison syndrome has weight two, so one more flipped bit gives an
odd syndrome, which is reported as corrected for most bits (with a wrong bit flipped) and as
uncorrectable for 14 of the 64 data bits.


Channel partition
=================

Ports
-----

The partition has the fabric and controller ports of its own channel, as at the top but without
``ctl_wake``, and these inside interfaces. Every output of the partition comes straight from a
flop. Every input goes into a flop or into logic that ends in a flop inside the partition, and the
``fab_`` and ``ctl_`` inputs go straight into edge registers.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - prefix
     - direction
     - signals
   * - ``cb_op_``
     - to the bank
     - ``valid``, ``ready`` (in), ``kind`` (0 lookup, 1 merge), ``set[4:0]``, ``tag[22:0]``,
       ``word[1:0]``, ``half``, ``check[63:0]``, ``mask[7:0]``, ``id[4:0]``
   * - ``cb_res_``
     - from the bank
     - ``valid``, ``id[4:0]``, ``hit``, ``check[63:0]`` (no ready)
   * - ``cb_fill_``
     - to the bank
     - ``valid``, ``data[127:0]`` (no ready)
   * - ``cb_mem_``
     - from the bank
     - ``valid``, ``ready`` (out), ``write``, ``set[4:0]``, ``tag[22:0]``, ``word[1:0]``,
       ``wdata[127:0]``, ``busy``
   * - ``cfg_``
     - from the register file
     - ``enable``, ``base[27:0]`` (address bits 39:12)
   * - ``err_``
     - to the register file
     - one-cycle pulses ``corr``, ``uncorr``, ``addr``, ``fail_valid``, ``spurious``, with
       ``fail_kind[1:0]`` and ``fail_addr[39:0]``
   * - ``pm_``
     - clock control
     - ``sleep_req`` and ``flush_req`` in, ``idle`` and ``drained`` out
   * - clock, reset, scan
     - in, scan out
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``

Pipeline
--------

A beat passes these stages. Operations on the cache run ahead of issue through the queue, so a hit
costs no bubble at full rate.

1. **Ingress.** The fabric request enters a two-entry receive buffer whose ready comes from a flop.
   ``fab_req_ready`` is loaded at every edge with the condition that the partition is out of reset,
   ``cfg_enable`` is 1, ``pm_sleep_req`` and ``pm_flush_req`` are 0, and the buffer will hold at
   most one beat after the edge. That count takes a beat as arriving whenever ready is high, so the
   port's valid reaches only the buffer's valid bits and write pointer. The buffer moves on into the
   classify register whenever that register is free.
2. **Classify and encode.** One stage compares address bits 39:12 with ``cfg_base``, sorts the beat
   into full or partial, and forms the two write check bytes with two Hsiao encoders. A half whose
   eight strobes are all 1 or all 0 is full. A beat with both halves full is a full write, and that
   includes ``wstrb = 0``, which is still issued and touches nothing. A beat with a mixed half is a
   partial write. The classified beat waits in its register until the operation former takes it,
   which it does when the queue is not full, a partial write finds a free RMW slot, and the beat
   can be combined into the open merge or the pending operation can close in this cycle (below).
3. **Operation former.** Cache operations are formed in request order. A read beat makes a lookup
   unless the previous accepted beat was a read of the same data line (A[39:6]) without an address
   error, in which case it shares that lookup (flag ``shares`` in its queue entry). A partial write
   makes a lookup and takes an RMW slot, which keeps its address, data and strobes, and its masked
   merge follows later from the RMW unit.
   Address-error beats make no operation. Each lookup takes a result slot, ``0`` to
   ``QUEUE_DEPTH-1``, allocated as a ring in order and carried on ``cb_op_id``.

   A full write beat makes a merge that carries its two check bytes in the line's 8-byte slot, with
   mask bits 2b and 2b+1 for the halves whose strobes are all set. The merge is held open in a
   pending register, and every following full write beat of the same data line with a higher beat
   index is combined into it. The pending operation is closed in the first cycle in which it takes
   no beat and the four-entry operation FIFO has room, so it stays open through a cycle with no
   accepted beat only while that FIFO is full. A closed merge with an all-zero mask (its beats
   touched no half) is dropped and never sent. A closed operation enters the FIFO, or goes straight
   to the send stage when the FIFO is empty and the send stage takes it. A lookup with no operation
   ahead of it skips the pending register in the same way.
4. **Operation send.** The send stage is the ``cb_op`` register with a skid register behind it, and
   the bank takes the operation from it when it pulses ``cb_op_ready`` at the end of the operation.
   An operation is sent when it is handed to the ``cb_op`` register or its skid register, not when
   the bank takes it. RMW merges are sent ahead of the FIFO head. The head waits while an RMW slot
   whose lookup has been sent and whose merge has not holds the same data line (A[36:6]). Only older
   partial writes can hold an operation this way, because lookups are sent in request order. This
   is the per-line form of the hazard check (design review, row S2).
5. **Queue.** ``QUEUE_DEPTH`` entries in request order hold address, write, partial, address error,
   shares, RMW slot, data and strobes.
6. **Issue.** One beat per cycle goes to the ``ctl_req`` output register, which has a skid register
   behind it, with priority to (a) the bank's memory requests, (b) RMW merged writes, (c) the queue
   head. A bank request enters a two-entry receive buffer behind ``cb_mem_ready``, which comes from
   a flop, and then a register after the carve-out adder, which forms ``carve_base + ({tag, set} <<
   6) + (word << 4)``. A fill read also needs a free tracker entry. The queue head waits while its
   beat (A[36:4]) matches an RMW slot whose old-beat read has issued and that has not yet both
   issued its merged write and sent its merge, while it needs a lookup result that has not
   arrived, and while it would record a tracker entry and the tracker is full. Only older partial
   writes can hold the head this way, because beats issue in request order.

   A read takes its result (its own slot, or the previous read's when ``shares`` is set), records a
   DATA tracker entry with the beat's two check bytes and is issued. A full write is issued with its
   data and strobes. A partial write takes its result, records an RMW tracker entry and issues a
   read of the old beat. Reads, old-beat reads and fill reads carry ``wstrb`` = 0, and writebacks
   and merged writes all 16 strobes. An address-error beat leaves the queue head without being
   issued and raises ``err_addr`` there, read or write, with a fail-log event. An address-error
   read also records a LOCAL tracker entry.
7. **Read tracker.** A 64-entry FIFO in issue order holds the kind of each outstanding controller
   read: DATA (two check bytes), RMW (slot and two check bytes), FILL, or LOCAL, with address bits
   36:4 for the failure log. A read is outstanding on the controller port from the edge after its
   ``ctl_req`` handshake. The partition counts those reads, and the count falls at each ``ctl_rsp``
   handshake that finds one outstanding, so a read whose beat still waits inside the channel no
   longer counts. A ``ctl_rsp`` beat is spurious when no read is outstanding at the edge of its
   handshake. That verdict is made at the handshake and travels with the beat through the input
   register. Every other beat is matched to the head in the cycle after its input register. FILL
   beats go to ``cb_fill`` one cycle after the input register and are never blocked. A LOCAL head
   enters the decode pipeline without a controller beat and makes a status-3 response in its place
   in read order. A spurious beat is accepted and dropped with an ``err_spurious`` pulse and leaves
   the tracker as it is.
8. **Decode and correction.** DATA and RMW beats pass an input register, a syndrome register, a
   correction register and an output register, so a read beat whose check bytes were cached leaves
   on ``fab_rsp`` four cycles after its ``ctl_rsp`` handshake. RMW results go to their slot.
   Backpressure on ``fab_rsp`` stalls these stages, and FILL beats still pass.
9. **RMW unit.** Two slots. Once the old beat is decoded, the new bytes are merged by strobe, the
   beat is re-encoded with two encoders and poisoned where the rule above says so, and then the
   merged write is issued (priority b) with all 16 strobes and the masked merge (mask bits 2b, 2b+1)
   is sent to the bank. The slot frees when both are done. Errors in the old beat are counted as for
   reads.

The controller response input register is a two-entry receive buffer like the fabric's, with
``ctl_rsp_ready`` from a flop. It is open unless the partition has drained for sleep (below), and it
is held closed while an address-error response is close to the tracker head: when the head is
LOCAL, when the next entry is LOCAL and a beat is in the buffer or ready is high, and when the entry
after that is LOCAL and the buffer is full or holds a beat with ready high. A beat that would have to
wait behind a LOCAL response then waits in the controller instead of in the input register, so that
every hit read still leaves four cycles after its handshake.

The request queue and the operation FIFO are flop arrays with one-hot read and write pointers, so
each entry has its own select bit. The read tracker and the result store use binary pointers.

The architecture plan let a data read that waits on a fill take its check bytes from the fill beats
as they pass. That is wrong when a write to the same beat was merged after the fill was requested,
because DRAM's old check bytes reach the tracker before the merge reaches the bank (design review,
row S1). In this specification the check bytes come only from ``cb_res``, which is answered after the
fill and after every merge sent before the lookup, and the data read is issued only after the result
has arrived.

The RMW holds of steps 4 and 6 were first written against every busy RMW slot, which the models
showed to deadlock (section Ordering models). A slot is taken when its partial write is accepted,
so a read of a beat followed by a partial write of it would wait for a merge that can come only
after the read. Flagging the sent lookup and the issued old-beat read restricts each hold to older
partial writes.

Error events
------------

Every decoded beat (DATA or RMW) with status 1 or 2 gives one ``err_corr`` or ``err_uncorr``
pulse. Every address-error beat, read or write, gives one ``err_addr`` pulse when it leaves the
queue head, which can be ahead of the responses of older reads. The first-error log takes
``err_fail_valid`` with the kind (1 corrected, 2 uncorrectable, 3 address error) and the beat's
address with bits 3:0 cleared. A decode event carries address bits 36:4 from the tracker, with
bits 39:37 zero, which every data address has. When a decode event and an address error meet in
one cycle, the log takes the decode event and both are counted. The events leave the partition
from registers and reach the register file through one more pipeline register.

Sleep and flush control
-----------------------

The partition is drained when all of these are empty: the fabric receive buffer and classify
register, the pending operation and operation FIFO, the ``cb_op`` register, the queue, the RMW
slots, the ``cb_mem`` receive buffer and address register, the ``ctl_req`` output register, the
read tracker, the decode pipeline with the ``fab_rsp`` output register and the ``cb_fill``
register, and the error event registers.

On ``pm_sleep_req`` the partition closes ``fab_req_ready`` only and keeps everything else running,
with ``ctl_rsp_ready`` still up. In a cycle in which ``pm_sleep_req`` is 1, the partition is drained
and ``cb_mem_busy`` is 0, the next edge closes ``ctl_rsp_ready`` and ``cb_mem_ready``, and if the
same holds in the following cycle ``pm_idle`` rises at the edge after that. No beat can land in an
input register once the clock control has seen ``pm_idle``. ``pm_idle`` falls at the edge after
``pm_sleep_req`` falls, and the ports reopen with it. The architecture plan closed
``ctl_rsp_ready`` at the start of sleep entry, which stops the tracker from draining through
``ctl_rsp`` and so the channel never reaches idle (design review, row S3).

On ``pm_flush_req`` the partition closes ``fab_req_ready``, keeps its controller ports open and
keeps issuing the bank's memory requests. ``pm_drained`` is registered. It is loaded high at an
edge at which ``pm_flush_req`` is 1, no beat is taken on ``fab_req`` or ``cb_mem``, and everything
up to the ``ctl_req`` output register was empty before the edge: the fabric receive buffer and
classify register, the pending operation, operation FIFO and ``cb_op`` register, the queue, the RMW
slots, the ``cb_mem`` receive buffer and address register, and the ``ctl_req`` output register.
The handshake condition is needed because the empty flags do not yet count a beat taken at the
same edge, and ``fab_req_ready``, loaded before ``pm_flush_req`` arrived, can still take a beat at
the first edge that samples it. Because the bank takes ``cb_op`` only at the end of an operation,
an empty ``cb_op`` register means the bank has finished every operation sent. Reads may still be
outstanding.

Read tracker depth
------------------

The architecture plan left the controller latency to this specification and sized the tracker at
32 entries. We size it at 64. A tracker entry lives from the cycle its read enters the ``ctl_req``
output register until its response leaves the ``ctl_rsp`` input register, which is the controller's
loaded read latency L plus the partition's own cycles. We allow 8 cycles for those (output register,
input register, head match and the registered full flag, with margin). At one read per cycle the
tracker sustains full rate while

.. math::

   L \le 64 - 8 = 56 \text{ cycles} = 65.9 \text{ ns at 850 MHz}.

LPDDR5-6400 needs about 39 ns for activation and read latency alone, and about 60 ns (51 cycles)
under load, so 32 entries (24 cycles by the same count, about 28 in the plan's count) would lose
rate on every page miss (design review, row S5). The throughput run of the testbench holds its
controller latency at 56 cycles.


Cache bank
==========

Organization
------------

Each bank has one tag macro ``fakeram_32x46``, whose word holds the two 23-bit tags of a set as
``{way1, way0}``, and one data macro ``fakeram_256x128`` of 64 lines of 64 bytes, addressed by
``{set[4:0], way, word[1:0]}``. The valid and dirty bits (64 each) and the LRU bits (32, the way to
replace next) are flops, so a reset clears the cache in one cycle and marking a line dirty needs no
tag write. A way is filling while a miss-buffer entry holds it, so there are no filling flops. A
filling way keeps whatever valid bit it had, and every use of valid is masked by the entries' match.
The macros have no write mask, so every write is a whole 128-bit word and a merge is a read and a
write of that word.

Operation pipeline
------------------

The partition's ``cb_op`` register holds an operation until ``cb_op_ready``, and the bank raises
``cb_op_ready`` for one cycle when it has finished with the operation. The partition then loads the
next operation at that edge. The bank keeps a small register of its own (set, tag, word, half and
kind, 32 bits), loaded at the tag read, and reads the id, check bytes and mask from the partition's
register, which holds them. Edge E0 below is the edge at which an operation appears in the
``cb_op`` register.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - edge
     - lookup that hits
     - merge that hits
   * - E1
     - tag macro read of the set
     - tag macro read of the set
   * - E2
     - decision registered, data access loaded. ``cb_op_ready`` is high in the next cycle.
     - decision registered, data access loaded
   * - E3
     - data macro read of ``{set, way, word}``, LRU updated from the registered decision, the
       partition loads the next operation
     - data macro read of the old word, dirty and LRU updated from the registered decision.
       ``cb_op_ready`` is high in the next cycle.
   * - E4
     - ``cb_res`` registered (``hit`` = 1, check = bytes ``[8*half +: 8]``)
     - merged word written from the macro's read data (old bytes where the mask is 0, new where
       it is 1), the partition loads the next operation

A lookup hit therefore takes three cycles of the bank and a merge hit four, against the four cycles
that a line takes at the port. The data read of a lookup can wait for the data macro, but the
next operation is not decided until that read has been made, so no line can become a victim under
a pending read. A merge that finds a fill read outstanding cannot be sure of its write slot at E3,
because a fill beat takes the macro first. It then ends after its write, one cycle later. When a
fill beat does take the slot, the merge reads the old word again and retries the write.

The decision at E2 uses the tag macro's output, the valid, dirty and LRU flops and the
miss-buffer match, which every entry computes from the bank's own operation register while the
tags are read. Only the tag compare and a few gates follow the macro. The outcome is registered at
E2 and the state changes (LRU, dirty, entry allocation, victim tag and the tag-pair write) are made
at E3 from those flops, so no path runs from the partition's pins or the match into the macro pins
or the line flags. We moved them there after the first placement of the top, where that path missed
by 231 ps (runs, top placement). The decision is one of three outcomes:

* HIT, the way is valid, not filling and its tag is equal. A hit merge sets dirty, and every hit
  sets the LRU bit to the other way.
* WAIT, a filling way has the equal tag, so the operation belongs to that entry. It is attached to
  the entry at E3 and ends there.
* MISS, otherwise. The victim is an invalid way that is not filling, else the LRU way if it is not
  filling, else the other way if it is not filling. A miss allocates an entry at E3 and writes the
  tag pair in the same edge, from a copy of the pair read at E1, with the new tag in the victim
  way. A second miss in the same set therefore reads the new pair and picks the other way (design
  review, row R6). A missed lookup becomes the entry's first waiter and ends at E2, as a hit does.

An operation that cannot go on reads its tags again and is decided again, until it can. That
happens when both ways of the set are filling, when a miss needs a dirty victim and two
writebacks are already waiting to start, and in the WAIT cases below. ``cb_op_ready`` stays low
while all eight entries are busy and from ``flush_start`` until ``flush_busy`` falls, because no
tag read is started then. The tag macro also serves the memory request port, which reads the tag
of a line before its fill or flush writeback. That read wins over an operation's tag read in every
cycle but a decision cycle, which may write the tag pair.

The architecture plan sent the hit-or-miss decision into the partition in the cycle after the tag
read. In this specification the decision is registered in the bank at E2 and the result leaves
``cb_res`` from a register, tagged with the lookup's id and possibly out of order with other results.
The tag path then ends inside the bank, and the partition matches results by id (design review, row
P1). Because the next operation's data access always comes after the previous merge's write, a
lookup sees every merge sent before it without the merge-register bypass of the plan.

Miss buffer and overlay
-----------------------

The bank has eight miss-buffer entries, allocated, sent to memory, filled and retired in allocation
order. Each entry holds its set and way and up to two waiting lookups. The bank has one overlay,
which holds one data line (word, half, eight check bytes and an 8-bit mask) for the entry that owns
it. A missed merge becomes the overlay if it is free and marks its line dirty. If the overlay is
held by another entry, the merge still allocates its entry and then waits as below.

An operation that finds WAIT is attached to the entry or stalls:

* A lookup joins the entry's waiting list while the entry has fewer than two waiters and its last
  fill beat has not been written. Otherwise it stalls until the entry has retired and then
  proceeds as a hit.
* A merge is absorbed into the overlay, and marks its line dirty, when the overlay is free or
  already holds the same data line for this entry, no waiting lookup of the entry is for that data
  line, and the fill beat of the merge's word has not been written and is not the entry's next
  beat while its fill reads are out. A beat written at the same edge counts as written. Otherwise
  the merge stalls until the entry has retired and then proceeds as a hit. The rule about the next
  beat is conservative: it keeps the attach decision off ``cb_fill_valid`` for timing, at the cost of
  some merges that could have been absorbed.

The last rule is one of the faults the models found (section Ordering models). A merge laid into
the overlay after its word had been filled would never reach the data macro.

Fill beats on ``cb_fill`` arrive in the order the fill reads were issued, so every beat belongs to
the oldest entry whose fill reads have gone out. Beat w is written into the data macro at word w in
the cycle it arrives, with the overlay laid over it when the overlay is for that entry and word,
and the overlay is free again after that write. Fill beats are not used to answer lookups. Once the
fourth beat is in the macro, the head entry answers its waiting lookups by replay reads of the data
macro, one per cycle, each answered on ``cb_res`` one edge after its read with ``hit`` = 0. The
entry then retires. Its line becomes valid and the LRU bit points to the other way, unless a hit in
the same set updates it at that edge, in which case the hit wins. ``cb_res`` gives exactly one
response per lookup.

A hit's response and the replays of a fill are all made by reads of the one data macro, so at most
one response falls due in a cycle and ``cb_res`` needs neither a queue nor back-pressure. The
models found that one fill beat could otherwise answer several lookups in one cycle.

The data macro serves fill writes first, then a merge's write, then writeback reads, then an
operation's data read, then replay reads.

Memory requests and writeback
-----------------------------

Memory requests leave on ``cb_mem`` in allocation order. For each entry the writeback comes first,
if its victim was valid and dirty (four write beats of words 0 to 3), and then the fill (four read
beats of words 0 to 3). The partition forms the address as ``carve_base + ({tag, set} << 6) +
(word << 4)``. A miss to a line whose writeback is still queued is a new entry behind it, so its
fill is issued after that writeback and the controller's order per address returns the written-back
bytes.

There is no writeback buffer. The tags of dirty victims wait in a queue of two in allocation order,
and an allocation with a dirty victim waits while that queue is full. When a writeback starts, its
words are read from the data macro one at a time, just before each beat is loaded into the
``cb_mem_wdata`` register. This is safe because the fill reads of the line that replaces the
victim go out after its writeback beats, so no fill beat can overwrite a word before it has been
read. A word read for a beat that the partition did not take is read again. A fill takes its tag
from the tag macro, where the allocation wrote it.

``cb_mem_busy`` is a registered flag that is high while an operation is in the bank, a data access
is pending, any entry is busy, the memory request port has a job or a beat, a response is on its way
to ``cb_res``, or a flush is pending or running.

Macro bandwidth at full rate is four cycles per line at the port. A read line takes one tag read
and one data read in three cycles, and a written line, whose beats are combined into one merge,
one tag read, one data read and one data write in four. Full-line writes that hit therefore use the
bank exactly at the port's rate. A fill takes four data writes and one replay read per waiting
lookup, with the tag write at allocation and one tag read for the fill request. A writeback takes
four data reads. Partial writes send a lookup and a merge for every beat, so they run below full
rate.

Flush
-----

A flush writes every dirty line of a channel's bank back to DRAM and leaves the bank empty. It is
started by writing 1 to CTRL.FLUSH and runs in the register file as this sequence:

1. ``flush_pending`` is set. It shows as CTRL.FLUSH and STATUS bit 2, drives ``pm_flush_req`` and is
   a wake event for the channel's clock.
2. The partition closes ``fab_req_ready`` and drains until ``pm_drained`` rises. With the write
   performed at edge W, ``pm_flush_req`` rises at W+1 and the partition first samples it at W+2,
   also when it has to wake first. The register file first looks at ``pm_drained`` at W+3, which
   shows the partition's sample of W+2. A beat that ``fab_req_ready`` still takes at W+2 holds
   ``pm_drained`` low, so the walk starts only after that beat has drained too.
3. The register file pulses ``flush_start``.
4. The bank raises ``flush_busy`` in the next cycle and waits until no operation, miss-buffer entry
   or memory request is left. It then visits the 64 lines in order (sets 0 to 31, way 0 then way
   1). A valid dirty line has its tag read and its four words written back on ``cb_mem``. After the
   last line every valid bit is cleared. ``flush_busy`` falls once the last writeback beat has been
   taken on ``cb_mem``.
5. The register file waits two more cycles and then for ``pm_drained`` again, which holds until the
   last writeback beat has been accepted on ``ctl_req``.
6. ``flush_pending`` clears, and CTRL.FLUSH reads 0.

Step 2 makes every posted write that the fabric port has accepted reach the cache before the walk,
which the architecture plan did not ensure (design review, row S6). The wait in step 4 is a rule of
this specification. Without it, a full write whose merge missed just before the flush has its fill
complete after the walk has passed the set, and the line is then either invalidated with its new
check bytes or left valid so that ``flush_busy`` never falls (design review, row P2). The walk does
not clear dirty bits, so they can stay set on invalid lines after a flush. That is harmless because
a dirty bit counts only where the line is valid.

The bank also reports ``any_valid``, registered, which is high while any line is valid or any
miss-buffer entry is busy. The register file shows it as STATUS bit 4, and a line being filled
therefore counts as held for the CARVE_BASE lock.


Ordering models
===============

The ordering, coalescing and replay rules of the queue and the bank are model-checked in Murphi
(rumur) by ``make model``, which runs outside CI. The message model follows the messages between
the fabric, the partition, the bank and the controller, one atomic step per message, and any
message that the receiving state does not expect is an error. The pipeline model follows the bank
cycle by cycle through E0 to E4 with its tag pair, flops, miss-buffer entries and fill order, while
a partition sends any sequence of lookups and merges and the controller returns fill beats after
any delay. Both check ownership (one home per ECC line), data (a read returns the latest older
write and decodes clean), order (one response per read in read order, one ``cb_res`` per lookup,
a writeback ahead of its refetch) and deadlock.

Both models use one set of two ways shared by three ECC lines, with two beats per line and two
words per ECC line. The message model runs three fabric requests with a queue of 2, an operation
FIFO of 2, a tracker of 3, one RMW slot and two miss-buffer entries of two waiters. The pipeline
model runs four bank operations with two lookup ids. On four threads the message model reaches
5,217,738 states in 129 s and the pipeline model 3,163,449 states in 128 s, within the five-minute
limit. Every rule that a review or the models added is a constant
that the Makefile clears in turn, and each variant must fail with its own message.

The models leave out flush, mclk reset, sleep, address errors, ECC errors and poison, sets other
than the one modeled, check bytes in words 1 to 3 of an ECC line, full writes of one half and
writes without strobes, and ``fab_rsp`` back-pressure other than as delay. The pipeline model was
written for the first bank design, with a writeback buffer and a ``cb_res`` queue. The RTL reads
a victim's words just in time and answers waiting lookups by replay reads, and those two
mechanisms are covered by the testbench (``+test=miss``) and not by the models.

The models found three faults in the rules, which are fixed in this specification:

* RMW holds against every busy slot deadlock a read followed by a partial write of the same beat.
  The holds now apply only to older partial writes (section Pipeline, steps 4 and 6).
* An operation that joins a filling entry after the fill beat of its word was written is lost. A
  merge then stalls until the entry retires, and a beat written in the same cycle counts as
  written (section Miss buffer and overlay). Lookups are answered after the whole fill, so they
  may join until the last beat.
* One fill beat can answer several lookups in one cycle, while ``cb_res`` carries one response per
  cycle. The bank answers waiting lookups by replay reads, one per cycle, through the same read
  stage as hits.


Memories and wrappers
=====================

Kit cells and memories are instantiated only inside these wrappers.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - wrapper
     - contains
     - ports
   * - ``iecc_clock_gate``
     - ``ICGx1_ASAP7_75t_R`` (CLK, ENA, SE, GCLK)
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``iecc_clock_mux``
     - ``AO22x2_ASAP7_75t_R`` (``u_mux``) with ``INVx2_ASAP7_75t_R`` (``u_select_inv``) on the
       select, because the kit has no two-input mux
     - ``clk_a``, ``clk_b``, ``select``, ``clk_out``
   * - ``iecc_sync``
     - two plain flops per bit without reset, parameter ``WIDTH``
     - ``clk``, ``d``, ``q``
   * - ``iecc_reset_sync``
     - two flops with asynchronous clear, output forced high by ``test_mode``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
   * - ``iecc_tag_ram``
     - ``fakeram_32x46``
     - ``clk``, ``ce``, ``we``, ``addr[4:0]``, ``wdata[45:0]``, ``rdata[45:0]``
   * - ``iecc_data_ram``
     - ``fakeram_256x128``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``

The macros have the pins ``rd_out``, ``addr_in``, ``we_in``, ``wd_in``, ``clk`` and ``ce_in`` on M4
along their left edge. Read data appears after the rising edge that samples ``ce_in`` = 1, and a
write stores ``wd_in`` at that edge. The kit's simulation model ORs written data into the old word,
so the wrappers always write whole words and never depend on it. Access time is 218 ps, setup and
hold 50 ps, from a typical-only view that takes a 10% derate, so every figure that rests on it is an
estimate. The data macro is 16.72 by 84.0 um and the tag macro 6.08 by 11.2 um.

The reset synchronizer's flops have an asynchronous clear (``DFFASRHQNx1_ASAP7_75t_R`` in the kit),
and its output is ``sync_q | test_mode``, so that a reset cannot disturb scan shift. In the clock
mux each clock passes exactly one cell, and the inverter sits on the static select only.


Register block and crossing
===========================

The APB3 slave ``u_apb`` runs on pclk and the register file ``u_regs`` on the ungated mclk branch in
the west strip. The slave takes an access at the first pclk edge that samples ``psel`` high while
it is idle, whatever ``penable`` is, which is the edge that ends the setup phase. An address from
``0x100`` up completes on the pclk side with PSLVERR without crossing, and so does every access while
the mclk domain is in reset. ``pready`` is registered and then ANDed with the synchronized
``presetn``, so it falls as soon as ``presetn`` asserts.

A mapped access crosses by one four-phase request and acknowledge handshake. The pclk side holds
address, write flag and write data in flops while the request is high, the mclk side performs the
access and returns the acknowledge with read data and an error flag, and PREADY stays low until the
acknowledge is back. This is the wait-state pattern of the APB3 reference (APB Slave Verilog Code
with Read/Write Testbench, section Adding a wait state with PREADY), with the wait stretched across
the crossing. The request and acknowledge pass ``iecc_sync``, and the held payload is bounded by
``set_max_delay`` in both directions.

On mclk the access takes three edges after the synchronized request. The first copies address, write
flag and data into local flops. The second decodes the address into one select flop per register
and checks a base value against its limits. The third performs the write, captures the read data
and raises the acknowledge, which is held until the request falls. The writes and the read
selection use only the select flops, so no address decode reaches across the die to the channels'
registers. From the request's rise to the acknowledge this is at most about 7.1 ns (six mclk
periods with a late synchronizer), so the pclk side sees the acknowledge two or three edges after
it raised the request. An access therefore has three wait states after an idle bus cycle, and one
more when its setup phase follows at once the completion of an access that crossed to mclk, because
a new request waits until the acknowledge of the last one is seen low. A synchronizer that resolves
late adds one more, so the count lies between three and six while neither reset is asserted.

The pclk side sees the mclk reset through ``u_mrst_pclk_sync``, a pclk synchronizer driven from
the output of ``u_mrst_sync``, so it sees the assertion at once and the release only after the mclk
side is out of reset. While the mclk
domain is in reset, an access completes with PSLVERR without crossing, and an access that has
already crossed when the reset asserts is completed the same way. The architecture plan left that
access waiting for an acknowledge that the reset had discarded (design review, row R13). After
either reset the pclk side waits until it sees the acknowledge low before it raises a new request.

The register map, access types and PSLVERR cases are given in the interface specification. The
carve-out base and the enable reach the partitions through one pipeline register in each macro
channel, and the error events come back the same way.


Sleep and wake
==============

A channel goes to sleep only through a handshake between the clock control and its partition. The
clock control runs on the ungated branch and registers

.. code-block:: text

   pm_sleep_req[c] = ~ctl_wake[c] & ~fab_req_valid[c] & ~flush_pending[c] & ~reset

where ``reset`` is the synchronized mclk reset. The partition then closes its fabric port, drains,
and raises ``pm_idle`` as described for the partition. The enable flop of the channel's gate is

.. code-block:: text

   en_d = reset | ctl_wake[c] | fab_req_valid[c] | flush_pending[c]
        | (en_q & ~(pm_sleep_req_q[c] & pm_idle[c]))

so the clock stops only after the partition has reported idle with the request still up. At that
point every port of the channel shows valid and ready low, which is what stops a held output valid
from being copied at every edge (design review, row R3). Rules 1, 3 and 6 of Sleep and Wake, section
The Rules, are what this follows. The request only asks, the wake detector is on a clock that sleep
does not stop, and it listens during the whole way into sleep, so a wake event during entry cancels
it.

A fabric request to a sleeping channel is itself a wake event (design review, row R1). The channel
wakes, accepts the request and presents it on ``ctl_req``, which is the scheduler's cue to leave
self-refresh. A pending flush is a wake event too and holds ``pm_sleep_req`` low, so the flush of a
sleeping channel runs to completion (design review, row S4).

The cache gate's enable flop takes the registered partition enables, not the wake events:

.. code-block:: text

   en_cache_d = reset | (|en_chan_q) | (|cb_mem_busy)

The cache gate therefore opens one cycle after the first partition gate and closes one cycle after
the last, and it stays open while any bank is busy. No ``cb_`` transfer can reach a bank in the
cycle it is still closed. A partition that has just woken needs several edges before it can raise
``cb_op_valid`` (its fabric port opens one edge after the wake, and a beat then passes the receive
buffer and the classify register), and it has no fill beat to send before it has issued a fill
read. A partition that has just gone to sleep had every ``cb_`` valid low and ``cb_mem_busy`` 0
when it raised ``pm_idle``. The architecture plan opened the cache gate in the same cycle as any
partition gate, which put every channel's wake inputs on one enable path across the die (design
review, row P3).

STATUS bit 1 (asleep) of each channel comes from a separate flop loaded with the inverse of
``en_d``, so that the enable net loads nothing but its gate.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - reset
     - what it clears
     - what it keeps
     - minimum low time
   * - ``mrst_n``
     - every mclk flop: partitions, banks (valid, dirty, LRU, miss buffer, without
       writeback), register file (bases, enables, counters, logs), clock control. Gate enables are
       forced to 1 for the whole reset.
     - SRAM contents (unused until refilled), the pclk domain
     - 40 ns (34 mclk cycles, 4 pclk periods)
   * - ``presetn``
     - the APB slave and its half of the crossing
     - everything on mclk, registers included
     - 40 ns (4 pclk periods)

The synchronous resets of the whole mclk domain (partitions, banks, register file and clock
control) come from one register after ``u_mrst_sync``, so that the reset tree starts from a clean
edge and has a full cycle to fan out.

Every outbound valid and ready of channel c at the top ports is ANDed with the output of its own
reset synchronizer, ``u_port_rst_sync0`` to ``u_port_rst_sync7``, which is placed in the channel's
macro channel beside the partition's clock pin and falls as soon as ``mrst_n`` asserts. No fabric or controller port can therefore
accept or offer a transfer at any edge during an mclk reset, even though the flops behind it reset
synchronously (design review, row R2). A port synchronizer can release one cycle apart from
``u_mrst_sync``. That is harmless, because the partitions leave reset one cycle after
``u_mrst_sync`` and show their reset values at the ports until then. The schedulers are reset with ``mrst_n``, so their
outstanding reads are discarded with the tracker. A dirty line's check bytes are lost on an mclk
reset, so a warm reset that keeps DRAM contents must be preceded by a flush (design review, row R5).

The minimum length of ``mrst_n`` is set by the crossing. When ``mrst_n`` asserts while an access has
crossed, the pclk side sees the reset at once, ends the access with PSLVERR and drops its request at
a registered pclk edge, which takes up to two pclk periods (20 ns). The fall of the request must
then pass the two-flop synchronizer on the mclk side before that side leaves reset. Otherwise it
would see a stale request with its acknowledge cleared and perform the access a second time. That
takes three mclk edges (3.5 ns). In parallel the mclk regions need about five edges (synchronizer,
enable flops, first gated edge, the partition's reset pipeline register and one edge in reset), or
5.9 ns. The sum is 23.5 ns, and we specify 40 ns, four pclk periods, for margin.

For ``presetn`` the synchronous-reset flops of the pclk domain need one pclk edge while the
synchronized reset is low, and the request that the reset drops is settled by the rule that a new
request waits for the acknowledge to be low. Two pclk periods would be enough. We specify the same
40 ns as for ``mrst_n``, so that at least three pclk edges fall inside the pulse at any phase and one
minimum serves both resets.

In ``shift`` both synchronizer outputs are forced high by ``scan_en``, and the gate enables do not
matter because ``test_enable`` holds every gate open.


Sizes and margins
=================

Cell and area figures in this section are figures of the first synthesis of this design, in ASAP7
at the slow corner. The SRAM figures rest on a typical-only model and are estimates.

Partition area
--------------

At ``QUEUE_DEPTH`` = 16 the partition synthesizes to 62,451 cells and 7,920 um2, as the floorplan
run counts them in the synthesized database, about 0.127 um2 per cell. It has 11,150 flops:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - storage
     - flops
     - size
   * - read tracker
     - about 3,330
     - 64 entries of 52 bits (kind 2, check bytes 16, slot 1, address 33)
   * - request queue
     - about 2,960
     - 16 entries of 185 bits
   * - result store
     - 1,040
     - 16 slots of 65 bits
   * - pipeline and skid registers
     - about 3,000
     -

ASAP7 has no flop with an enable, so every flop that holds its value has a multiplexer in front of
it, and most of the cells are these enable multiplexers. The architecture plan's estimates of
22,000 cells per partition and 17,000 cells for the top were low for the storage that this
specification requires. The 64-entry tracker, which keeps a 33-bit address for the failure log, and
the 16-entry queue of 185-bit beats alone hold about 6,290 flops. Note that about 7,150 of the
11,150 flops do not depend on ``QUEUE_DEPTH`` (all but the queue and the result store), so no depth
in the accepted range brings a partition near the planned size. In the top, one bank synthesizes to
about 4,960 cells after the bank was reduced from 11,870, so the eight banks take about 39,700
cells before the register file, the clock control and the port logic.

At 62% starting utilization the partition needs

.. math::

   7{,}920 / 0.62 = 12{,}774~\mu m^2 \text{ of core}.

``flow/floorplan.py`` takes the smallest whole number of rows for which the top, with its port
strips, is at most twice as wide as it is tall, and the width that holds the area at that height.
The floorplan run reports a core of 46.28 by 276.21 um and an outline of 47.36 by 277.29 um, with
two rows and ten sites of margin for pin access (``build/iecc_chan/floorplan.json``). The
architecture plan's 29 by 180 um is replaced by this. The eight partitions alone take 63,360 um2
of cells against the 76,200 um2 of the planned outline, so the outline of the top grows
accordingly. The floorplan run of the top computes that outline from the partition's abstract and
the banks' synthesized area and writes it to ``build/iecc/floorplan.json``, and the runs table in
``runs/`` records it.

Pin density
-----------

The pin counts follow from the partition's port list.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - edge
     - signals
     - pins
     - placement
   * - north (fabric)
     - ``fab_req`` 187 (valid, ready, addr 40, write, wdata 128, wstrb 16) and ``fab_rsp`` 132 (valid,
       ready, rdata 128, status 2)
     - 319
     - M3
   * - south (controller)
     - ``ctl_req`` 187 and ``ctl_rsp`` 130 (valid, ready, rdata 128)
     - 317
     - M3
   * - cache side
     - ``cb_op`` 111, ``cb_res`` 71, ``cb_fill`` 129, ``cb_mem`` 162, ``cfg`` 29, ``err`` 47,
       ``pm`` 4, clk, rst_n, scan_en, scan 8
     - 564
     - M4
   * - outer side
     - none
     - 0
     -

On the north edge, 319 pins in the 46.36 um left after 0.5 um at each corner give 0.145 um per
pin, about one pin in four M3 tracks (36 nm). The south edge takes the same pitch. The pins stay on
one layer because odd partitions are mirrored, and no placement puts both the M3 (36 nm) and the
M5 (48 nm) pins of a mirrored copy on the top's tracks.

The cache side carries 564 pins. At three M4 tracks (0.144 um) per pin they take 81 um, centred on
the clock pin at the middle of the 277.3 um edge. At the top, channel c's 319 fabric pins sit on
the north edge above partition c and its 317 controller pins on the south edge below it, on the
same layer and in the same x positions. ``ctl_wake[c]`` sits on the south edge at the corner of
partition c's cache side, nearest its enable flop. The west edge carries the other 159 top pins
(clocks and resets 5, ``scan_en``, 72 scan, 81 APB), 0.192 um apart on M4 and M6 in turn on either
side of ``mclk`` at mid-height.

Clock insertion and skew
------------------------

The first budget below was planned on the 400 um outline of the estimates. On the frozen outline
(555.984 by 288.900 um) the routed top of run top-13h read 780.5 ps of insertion at SS, so the
budget is derived again here, segment by segment, from that run's clock report and its sign-off
paths. Times are late-edge arrivals at SS with the 5% derate, from the ``mclk`` pin, unless marked
as a mean (midway between the early and the late edge, as the skew limits count it).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - segment (SS)
     - top-13h, routed
     - new plan
     - limit
   * - ``mclk`` pin and root mux ``u_mclk_mux``
     - 51 ps
     - 50 ps
     -
   * - trunk, root mux to the nine gate clock pins (five BUFx16f, about 500 um of M6 and M7)
     - 215 to 238 ps
     - 190 ps (SLVT)
     -
   * - trunk arrivals at the nine gates, spread (mean)
     - 23.2 ps
     - 15 ps
     - 25 ps
   * - gate cell, CLK to GCLK
     - 35 ps (ICGx1)
     - 15 ps (ICGx4, SLVT)
     -
   * - partition: gate to partition pin, pad buffers included
     - 0 to 120 ps (pads)
     - 5 to 40 ps
     -
   * - partition: its own tree (run chan-7, from its Liberty view)
     - 205 to 239 ps
     - 205 to 239 ps
     -
   * - cache: gate output to a bank tap (four BUFx16f, about 350 um)
     - 160 ps
     - 135 ps (SLVT)
     -
   * - cache: bank tap to the bank's flops and SRAMs
     - 197 ps (six levels)
     - 140 ps (four levels, SLVT)
     -
   * - insertion to any flop or SRAM
     - 780.5 ps (padded register file)
     - 550 ps at most
     - 590 ps
   * - spread inside a region, against the region's mean (mean)
     - 29.7 ps partition, 116.9 ps top
     - within 25 ps
     -
   * - region means (eight partitions, cache, ungated), against the latest
     - within 10 ps (padded)
     - within 20 ps
     -
   * - block skew, any two sinks (mean)
     - 116.9 ps
     - at most 80 ps
     - 100 ps
   * - skew inside the top, cache and ungated regions together (mean)
     - 116.9 ps
     - at most 80 ps
     - 80 ps

The cache region sets the latest arrival by construction. Its gate's trunk arrival must match the
other eight gates, so it is delayed at the centre (four BUFx4 in top-13h) by as much as the hop out
to a macro channel, and its own tree then makes that hop a second time before the bank trees start.
In top-13h a bank flop was clocked through the trunk (238 ps), the cache gate (35 ps), four trunk
buffers out to the bank tap (160 ps) and six levels below the tap (197 ps), about 700 ps at the latest
register of bank 6. The partitions' branches, 60 ps earlier before padding, and the ungated branch,
about 500 ps earlier at the register file, were then padded up to the cache region's mean. The
register file's long pad chain came out 60 ps later than its placement estimate, so its flops set
the worst insertion of 780.5 ps and most of the 116.9 ps of skew inside the top.

The new plan takes time out of the cache path at every segment that sign-off can see:

- The trunk, the gates and the trees below the taps use SLVT buffers (BUFx16f: 29.0 against
  34.1 ps into 46 fF at a 5 ps input slew, at SS, about 15% faster) and the gates become ICGx4 (SLVT), which drives the
  partition pin and the cache split with less than half the ICGx1's delay. SLVT is barred from
  every other cell, so the SLVT share stays near 1% against 35%. Wider trunk wires were tried on a
  test block and rejected: the kit's extraction rules have one width per layer, so sign-off gives a
  0.16 um M6 wire the same 11.9 ohm/um as a 0.032 um one.
- The SRAMs' clock pins are kept off the tree builder's nets. The builder had given each tap a
  macro branch and a root buffer ahead of the flops' tree, one level more for every bank flop, and
  clocked the SRAMs about 150 ps ahead of their flops before two pad buffers were added (runs
  top-12e and top-13). Each SRAM now gets a BUFx8 of its own, fed from the net one level above its
  nearest leaf, so it is clocked about one leaf's delay ahead of the bank's flops, which its fixed
  50 ps hold needs, and no leaf carries its 25 fF clock pin (design review, row C4).
- The register file's ungated net is fed from macro channel 0's trunk tap instead of the root mux,
  which shortens its pad chain from about 350 ps to about 190 ps. That chain routed about 60 ps
  later than its estimate in top-13h and set the worst insertion.
- Branches are padded to within 20 ps of the latest mean, as before within 10 ps. With every sink
  within 25 ps of its region's mean the worst pair is 25 + 20 + 25 = 70 ps apart, inside the
  block's 100 ps and the top's 80 ps with 10 ps for the estimate's error, and the top's port
  registers on the ungated taps stay near the top's mean, which the bank flops set (design
  review, rows C2 and C3).

Run top-14, the first built to this plan, reads at SS (clock report, flat, extracted): trunk
arrivals at the nine gates 220.2 to 231.7 ps (mean), region means 467.9 ps (partition 5) to
500.3 ps (ungated), insertion at most 580.7 ps at a port reset synchronizer
(``u_port_rst_sync0/meta_q``), block skew 89.3 ps and skew inside the top 72.4 ps. The ungated
region came out 12.5 ps later than the cache region and spread over 68.8 ps, more than the 50 ps
that the stack above allows, so its port reset synchronizers lie up to 50.8 ps from the top's mean
(design review, row C2, seen on the routed design).

The ungated region is therefore built to the stack since top-14. Each port reset synchronizer sits
beside its partition's clock pin in the macro channel, on the tap that serves it, where global
placement had left them 35 to 75 um above mid-height, some halfway between two taps. Ungated leaf
buffers more than 5 um from the centre of their sinks are moved there (37 of 260 were over 20 um
away), every branch is padded to the cache banks' mean rather than to within 20 ps of the latest,
and each pad chain is trimmed to within 3 ps. By the clock-tree-stage estimate the region's spread
falls from 61.8 to 24.5 ps at SS and from 63.9 to 23.2 ps at FF, and the top's port registers lie
within 15.1 ps of the top's mean (run record Top: clock, the ungated region). That has still to be
seen on a routed top.

The partition's own tree stays as signed off in chan-7. A tree built from its mid-height clock pin
with a lower mean would shorten the partitions' branches, which are not the latest, so it would not
lower the insertion; it stays as a later option for skew.

The port budgets count from the mean clock arrival at the registers on port paths, so insertion is
not charged to them, but those registers must lie within 30 ps of their level's mean at every corner
(section Port budgets). The gate enables launch at full insertion and are captured at their gate's
clock about 210 ps after the pin in the new plan, so the clock-gating setup check keeps

.. math::

   1176 + 210 - 550 - 35 - 50 - 40 = 711 \text{ ps}

for the enable's wire, against 420 to 583 ps read in top-13h with the gates 60 ps later and the
enables 190 ps later. Hold keeps over 250 ps at FF, for the same reason as before (section Gate
enable path).

Port budgets
------------

Port budgets count from the mean clock arrival at the registers on port paths, so insertion is not
charged to them (design review, row R11). The top gives the partition what is left of the period
after the outside delay and the top's buffer and hop. The fabric inputs get more, by the rule of the
section Maximum budgets below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item (SS)
     - fabric
     - controller
   * - period
     - 1,176 ps
     - 1,176 ps
   * - setup uncertainty
     - 35 ps
     - 35 ps
   * - outside the block, from the top's budget
     - 590 ps
     - 470 ps
   * - top port buffer and port strip wires, at most 10 um
     - 30 ps
     - 30 ps
   * - partition output delay in its SDC
     - 620 ps
     - 500 ps
   * - partition input delay in its SDC (maximum budget)
     - 665 ps
     - 500 ps
   * - left inside the partition, inputs
     - 476 ps
     - 641 ps

Inside the partition a port path is a clock-to-output or a setup into an edge register at the edge,
with a few microns of wire, so both budgets keep over 350 ps. At the top level the registers on port
paths must lie within 30 ps of the top's mean at every corner. Most of them are partition edge
registers, whose region means differ only by the trunk (15 ps), so we hold each partition's port
registers within 15 ps of its own mean. The others are the enable flops, which are tuned on the
ungated branch to within 15 ps of the partitions' mean.

Two top-level paths start at the ports without a partition in between. ``fab_req_valid`` and
``ctl_wake`` also go to their channel's enable flop beside the gate at mid-height, with 551 ps and
671 ps after the outside delay and uncertainty. The flop is half the die's height from the port,
about 143 um on the outline of the first synthesis. At about 0.7 ps per um of buffered top-level
wire at SS the wire takes about 100 ps, and the OR of the enable logic about 60 ps. The port AND
gates take their reset from a synchronizer of their own channel, because a single synchronizer in
the west strip had to reach the farthest channel across the die and missed its timing at the first
placement by 240 ps. It sits at the partition's clock pin, at mid-height, so that it is clocked at
the top's mean, and the AND gates are about half the die's height away (run record Top: clock, the
ungated region).

Maximum budgets
~~~~~~~~~~~~~~~

The top times a partition input from the late edge of its own reference register to the early edge
of the partition's clock pin, and the shared trunk gets no reconvergence credit, because the launch
is an input delay on a reference pin. A partition input therefore has less slack at the top than in
the partition alone, by about 40 ps at SS on the pins that bind, even where the top's hop is within
its 30 ps. For each partition pin we read

.. math::

   b_\text{needed} = b_\text{now} + s_\text{partition} - s_\text{top}

where both slacks are the setup slack at that pin at SS in ``func``, the partition timed alone in its
own constraints and the top with the partition's view. The budget is the largest figure of an
interface over the eight partitions plus 5 ps, rounded up to 5 ps. A budget stays where it is while
every pin of its interface keeps at least 5 ps of setup at the top. ``scripts/port_budgets.py`` reads
these figures at SS and FF beside the minimum ones (``make port-budgets``), with the top's hold
buffers left in, and fails where an interface meets neither condition.

.. list-table:: Maximum budgets, from the routed top-29 (after its repair stage) with chan-14's views
   :header-rows: 1
   :widths: 28 24 24 24

   * - interface
     - largest figure
     - where
     - budget
   * - fabric inputs
     - 659.7 ps
     - ``u_chan0/fab_rsp_ready`` (partition +37.6 ps against 620 ps); 40 pins under 5 ps at the top, worst -21.3 ps at ``u_chan0/fab_req_addr[16]`` (figure 658.8 ps)
     - 665 ps
   * - controller inputs
     - covered
     - every pin keeps at least +41.9 ps at the top (``u_chan0/ctl_req_ready``)
     - 500 ps
   * - fabric outputs
     - covered
     - at least +230.6 ps (``u_chan2/fab_req_ready``)
     - 620 ps
   * - controller outputs
     - covered
     - at least +317.0 ps (``u_chan3/ctl_rsp_ready``)
     - 500 ps

The inputs that set the fabric figure carry the partition's hold buffers for the minimum budget
below, so the two budgets of a fabric input leave a window of 476 ps at SS against the hold that
its minimum asks for at FF.

Minimum budgets
~~~~~~~~~~~~~~~

The minimum budgets say how early the top may deliver an input, and how early it may take an
output, against the partition's own mean. With all of them at 0 ps, top-14's flat shift hold missed
by 1.2 ps at FF on inputs of partition 0 fed straight from ports, and the partition's views asked the
top for hold that a delay buffer at the partition pin could pay only against setup. What the top
really delivers is the top's mean, one port buffer and a few microns, read with the early derate on
the port's reference against the late one on the partition's capture, which is earlier than the
partition's mean.

A minimum delay adds to the hold slack at its port one for one. So for each partition pin, with the
partition timed alone in its own constraints and the top timed with the partition's view of the same
corner, the largest budget that the top's paths allow is

.. math::

   b_\text{allowed} = s_\text{top} - s_\text{partition} + b_\text{now}

where both slacks are the worst hold slack at that pin and :math:`b_\text{now}` is the budget that the
partition's slack was read against. ``scripts/port_budgets.py`` reads both levels at FF and SS in
both modes, takes out any hold buffer that the top had put on a net of a partition pin (the
partition is to mend those itself), and gives the smallest figure of each interface over the eight
partitions. The budget is that figure less 5 ps, rounded down to 5 ps; the 5 ps cover flat timing,
which reads a partition's hold a few ps worse than the partition alone. A budget that the figure
already covers stays where it is, because loosening it would only ask more of the top.

.. list-table:: Minimum budgets, from the routed top-26 with chan-13's views
   :header-rows: 1
   :widths: 28 24 24 24

   * - interface
     - smallest figure
     - where
     - budget
   * - fabric inputs
     - -27.3 ps
     - shift, SS, ``u_chan3/fab_rsp_ready``
     - -35 ps
   * - controller inputs
     - -19.8 ps
     - shift, FF, ``u_chan3/ctl_req_ready``
     - -25 ps
   * - cache-side inputs
     - +16.0 ps
     - shift, FF, ``u_chan4/cb_res_check[51]``
     - 0 ps
   * - fabric outputs
     - +21.7 ps
     - func, FF, ``u_chan7/fab_rsp_rdata[126]``
     - 0 ps
   * - controller outputs
     - +23.5 ps
     - func, FF, ``u_chan7/ctl_req_wdata[52]``
     - 0 ps
   * - cache-side outputs
     - -77.3 ps
     - func, SS, ``u_chan1/err_fail_kind[0]``
     - -85 ps
   * - scan inputs
     - +32.4 ps
     - shift, FF, ``u_chan1/scan_in[2]``
     - 0 ps
   * - scan outputs
     - +45.0 ps
     - func, FF, ``u_chan1/scan_out[0]``
     - 0 ps

On the inputs the figures are the port's reference taken early (5% below the mean) and the
partition's capture taken late, with a port buffer between. On the cache-side outputs they are the
top's own clocks: the error and status registers in the ungated region sit up to 26 ps after the
top's mean at SS, and the SRAMs hold their write data 50 ps after their clock. The partition meets
these budgets with its own hold repair, so the top's repair has nothing to add at a partition pin.
The scan ports are interfaces of their own: ``scan_out`` leaves the last flop of a chain for the
top's next chain and needs no delay, and under the cache-side budget it would be padded for nothing.
The cache-side budget moves the SRAMs' hold from the top into the partition; once the top clocks its
SRAMs ahead, as the clock plan intends, the figure rises and the budget with it.

The figures were read on the routed top with its extracted parasitics. The fabric and controller
inputs are earlier there than the first estimate at global route (-6.4 ps and -6.3 ps in top-15),
because the top's hold repair now works against the partition views' input tables, which ask less
hold at these pins than the budgets do, and leaves the port paths as they are. Each later layout of
the top is read again by the same script, which fails where a budget is not covered.

Tag read to decision
--------------------

The decision is registered in the bank at E2, so the tag path is one cycle inside the cache region.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item (SS)
     - estimate
   * - tag macro access, 218 ps with 10% derate
     - 240 ps
   * - 23-bit tag compare on both ways
     - 120 ps
   * - HIT, WAIT or MISS and victim choice, with the miss-buffer match already computed
     - 100 ps
   * - wire inside the bank's strip, about 20 um
     - 20 ps
   * - flop setup
     - 30 ps
   * - setup uncertainty
     - 35 ps
   * - total against the 1,176 ps period
     - 545 ps

That leaves about 630 ps. The architecture plan's path added 40 um of wire into a partition's input
register and the skew between two regions, and the result then still had to be used in the
partition.

Gate enable path
----------------

The enable flops sit beside their gates but on the ungated branch, near the mean insertion (about
500 ps at SS in top-14), because their D inputs are port paths and must be timed from the mean. The
gates' clock pins are nearer the root (220 to 232 ps in top-14). A clock-gating check therefore
loses the difference. The first plan's figures were 490 and 230 ps:

.. math::

   1176 + 230 - 490 - 35 = 881 \text{ ps}

remains for the enable flop's clock-to-output (about 50 ps), at most 5 um of wire and the gate's
setup (about 40 ps), so the setup check keeps about 790 ps at SS. top-14's clock report reads 390.9
to 734.0 ps of clock-gating setup at SS and 188.1 to 343.6 ps of hold at FF; the cache gate, whose
enable comes from the partitions' enable flops across the die, has the least setup. The hold check is the other way
round. The enable launched by edge k arrives about 310 ps after the gate has seen edge k, so hold at
FF keeps well over 100 ps. The ICG's latch lets the enable through only while its clock is low (Sleep
and Wake, section The Rules, rule 2), so neither sleep nor wake can cut a pulse.

The cache gate's enable flop has the same check at its gate. Its D input comes from the eight
partition enable flops and the banks' busy flags, flop to flop on the ungated branch, so that path
has a whole cycle for the wire from the farthest macro channel and the OR. Taken from the wake
ports, as the architecture plan had it, the path started at the port's input delay and crossed the
die to the central plain channel, and it missed by 124 ps at the first placement (design review,
row P3).

Throughput
----------

.. math::

   8 \times 16\ \mathrm{B} \times 0.85\ \mathrm{GHz} = 108.8\ \mathrm{GB/s}

against the channels' 8 x 6.4 GT/s x 2 B = 102.4 GB/s, a margin of 6%. It holds for full-line
traffic that hits the cache, with every ready high and a controller read latency up to 56 cycles.

IR drop
-------

The 3% static drop is split as 0.5% inside the partition and 2.5% at the top, because the drops of
the two levels add. The split follows the measured figures: the partition reads 0.28% on VDD in its
sign-off (run chan-7), so half a percent leaves it margin and gives the top, whose grid carries the
current of all eight partitions and the sixteen SRAMs, the rest. The macros are taken at 3.0 mW per
data macro and 0.6 mW per tag macro, 28.8 mW for the 16.


Floorplan
=========

From west to east the top holds the west strip, then four groups of a partition, a macro channel
and a mirrored partition, with a plain channel between groups. Port strips along the north and
south edges hold the top's port buffers, and the partitions and channels fill the height between
them. ``flow/floorplan.py`` sizes every region from the first synthesis:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - region
     - size
   * - west strip
     - 9.72 um wide (180 sites)
   * - partition
     - 47.36 by 277.29 um (section Partition area)
   * - macro channel
     - wide enough for two banks' synthesized cells at 55% next to their macros and halos, and at
       least 35.1 um (650 sites)
   * - plain channel
     - 6.48 um wide (120 sites)
   * - port strips, north and south
     - 6.48 um high (24 rows)
   * - core margin of the top
     - 1.08 um (4 rows)

The width is therefore 9.72 + 4 x (2 x 47.36 + macro channel) + 3 x 6.48 um plus the margins, and
the height is the partition's 277.29 um plus the two port strips. The partition's height is chosen
with a macro channel of 40.5 um, what the first synthesis of the banks needs, so that the top is no
more than twice as wide as it is tall. The floorplan run reports the outline (section Partition
area). The west strip holds the APB slave, the clock root muxes, ``u_mrst_sync``, ``u_prst_sync``
and ``u_mrst_pclk_sync``, the scan pins and as much of the register file as fits. It is narrower
than 10 um, like a plain channel (design review, row R12). The register file is not fenced there:
with a fence the legalizer kept every repair, port and clock buffer that belongs to no group out of
the strip, and detailed placement failed (run record Top placement, long control paths). The port strips were 4.32 um at
first, which left about 1.2 um of rows for 5,200 port buffers above and below the partitions, and
global placement could not spread them.

Odd partitions are mirrored about the vertical axis (MY), so every partition's cache-side edge faces
its macro channel. A macro channel holds two data macros stacked north and south, 8.64 um apart
across mid-height, which leaves rows between their halos for the clock trunk and the regional gates
beside the partitions' clock pins. Bank 2k is in the north half, placed at the east side of the
channel in R0 so that its pins face west to partition 2k. Bank 2k+1 is in the south half, placed at
the west side in MY so that its pins face east to partition 2k+1. Each bank's tag macro and logic
sit in the strip on its data macro's pin side, next to mid-height where the partition's cache pins
are, with the tag macro's pins facing the bank logic.

Halos are 2 um and are set in the floorplan script, because the kit's default of 10 um does not
fit. With 2 um halos a data macro takes 2 + 16.72 + 2 = 20.72 um of the channel and leaves the rest
for the tag macro (10.08 um with its halos) and the bank logic. With the kit's halos the same row
would need 10 + 16.72 + 10 + 6.08 + 10 = 52.8 um.

Partition pins follow the data flow. On the north edge, from the outer corner toward the cache
side, come ``fab_req_valid``, ``fab_req_ready``, ``fab_req_write``, ``fab_req_addr`` and
``fab_req_wstrb``, then the bits of ``fab_req_wdata`` and ``fab_rsp_rdata`` in turn, then
``fab_rsp_status``, ``fab_rsp_valid`` and ``fab_rsp_ready``. The south edge has the same order with
the ``ctl_`` signals, so bit i of a beat lies at the same x on both edges. On the cache-side edge the
clock pin is at the middle, with ``cb_res_``, ``cb_op_``, ``pm_`` and ``cfg_`` to the north of it,
nearest first, and ``cb_fill_``, ``cb_mem_``, ``err_``, ``rst_n`` and the scan pins to the south. The
top's pins follow the partitions' pins as placed, so the order is mirrored above and below odd
partitions and each top-level connection is a short vertical hop through a port strip.

Partitions route on M1 to M5 with power pins on M5. The top routes up to M7 and crosses the
partitions on M6 and M7. Its grid joins the partitions' M5 pins from M6 straps every 5.4 um, and is
fed from a bump array on its top metal, which is given to signoff as the power sources, through M7
straps every 2.7 um. Outside the partitions the M5 straps run every 5.4 um on M3 tracks, because
each brings an M2 to M5 via stack down to every rail. Each SRAM gets M5 pairs of its own every
1.35 um, lying wholly on its M4 supply pins, because the drop analysis puts a macro's whole current
on one node of those pins and the tag SRAMs' centres were the worst nodes of the top (run record
Top: power grid).

The Vt mix starts with RVT and LVT, and SLVT is used only on paths that need it, with at most 35% of
cells SLVT.


Clocking
========

``mclk`` enters at the middle of the west edge and passes ``u_mclk_mux``, which selects ``scan_clk``
when ``scan_en`` is 1. ``pclk`` has its own mux, ``u_pclk_mux``. Each mux is one AO22 cell with an
inverter on its select, not a glitch-free mux, so the tester must stop both clocks low while
``scan_en`` changes.

A balanced trunk runs east at mid-height to the die centre, splits there to the plain channels at a
quarter and three quarters of the width, and from each of those to its two macro channels, so every
macro channel is about seven eighths of the width from the root. The trunk carries only buffers,
placed in the channels, and crosses a partition in at most 48.2 um on M6 and M7. It
ends in nine regional gates. Two are in each macro channel, at mid-height, one at the clock pin of
each of its partitions. The ninth, ``u_gate_cache``, is in the central plain channel on a
delay-matched branch and drives its own H-tree to the eight banks in the four macro channels. The
register file, clock control, enable flops and macro-channel pipeline registers are on an ungated
branch.

``flow/iecc/clock_trunk.tcl`` builds this structure before clock tree synthesis, from the placed
partitions and macros:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - cells and nets
   * - trunk
     - ``clock_trunk_west`` in the west strip, ``clock_trunk_east`` in plain channel 1,
       ``clock_trunk_centre`` in plain channel 2, ``clock_trunk_quarter0`` and ``_quarter1`` in plain
       channels 1 and 3, ``clock_trunk_channel0`` to ``_channel3`` in the macro channels. Every gate
       sees five BUFx16f (SLVT) and about 500 um of wire, routed at double spacing.
   * - partition gates
     - ``u_gate_chan<c>`` at the partition's clock pin, with its enable flop and that flop's output
       inverter in the rows beside it.
   * - cache gate and tree
     - ``u_gate_cache`` in plain channel 2, fed from the centre through delay buffers
       (``clock_cache_delay<n>``) until its arrival matches the partition gates. Its output runs
       through ``clock_trunk_cache_centre``, ``_quarter0`` and ``_quarter1`` and
       ``_channel0`` to ``_channel3`` to a tap per bank (``clock_cache_bank<b>``) in the bank's
       logic strip, which drives that bank's flops. Each SRAM has a BUFx8 of its own
       (``u_bank<b>_u_data_ram_u_ram_clock``, ``u_bank<b>_u_tag_ram_u_ram_clock``) fed from the
       bank's tree one level above its nearest leaf.
   * - ungated branch
     - ``clock_ungated_root`` in the west strip for the sinks in and beside it, fed from
       ``clock_trunk_channel0``, and a tap
       per macro channel (``clock_ungated_tap<k>``, fed from ``clock_trunk_channel<k>``) for the
       enable flops, pipeline registers and port reset synchronizers nearest that channel.

clock_tree_synthesis then builds only the trees below the taps (the ungated root, the ungated and
bank taps and ``apb_clk``). ``flow/iecc/clock_balance.tcl`` measures the mean arrival of each
branch (for a partition, its clock pin plus the partition's own mean insertion from its final
database) and adds pad buffers behind each branch's root until every branch's mean meets the cache
banks' mean, then trims each pad chain to within 3 ps by swapping its buffers. Ungated leaf buffers
are moved to the centre of their sinks, and each port reset synchronizer is placed in its macro
channel beside its partition's clock pin, on the tap that serves that channel (run record Top:
clock, the ungated region). The gates' arrivals are not changed by the padding.

Each gate's enable is one flop, ``en_chan_q[c]`` or ``en_cache_q``, placed beside its gate with no
logic after it. The D input of ``en_chan_q[c]`` takes the wake events of its channel, so exactly one
register lies between ``ctl_wake`` or ``fab_req_valid`` and the gate. ``en_cache_q`` follows the
partition enable flops one cycle later (section Sleep and wake). A wake event that reaches the port before edge
k sets the enable at edge k, the gate's latch passes it in the low phase that follows, and the
partition's first clock edge is k+1. That is the second rising edge after the wake reaches the port,
against the limit of three. Reset forces every enable to 1, so the synchronous resets see edges in
every region. In ``shift`` each gate is held open by its ``test_enable``, tied to ``scan_en``.

Scan uses 36 chains, four in each partition (``scan_in[4c+3:4c]``) and four in the top
(``scan_in[35:32]``). The scan outputs are tied low in the RTL, and the flow swaps in scan flops and
stitches the chains by location (integration notes, section Scan).
