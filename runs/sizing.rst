=====================================
First synthesis and the queue depth
=====================================

The partition was synthesized at full size from its first RTL with the flow's ASAP7 settings
(``flow/iecc_chan/config.mk``: RVT and LVT, empty adder map, ``SYNTH_ARGS = -noabc``, hierarchical).
The counts are Yosys's ``synth_stat.txt`` of ``make synth-chan``.

.. list-table::
   :header-rows: 1

   * - level
     - QUEUE_DEPTH
     - cells
     - flops
     - cell area (um2)
     - run
   * - ``iecc_chan``
     - 16
     - 62,604
     - 11,157
     - 7,898
     - first synthesis, commit c4f47fa
   * - ``iecc_chan``
     - 12
     - 57,403
     - 10,170
     - 7,281
     - synthesis with the depth set to 12 on commit cd39dd4
   * - ``iecc_bank`` (one)
     - n/a
     - 11,872
     - 2,555
     - 1,431
     - Yosys with ABC on the RVT SS libraries, first bank
   * - ``iecc_bank`` (one)
     - n/a
     - 4,955
     - 819
     - 538
     - the same script after the bank was reduced (commit 847926c)

The plan expected about 22,000 cells in a partition and 17,000 of the top's own. The partition came
out at almost three times that, because the storage that the specification requires is large and
ASAP7 has no flop with an enable, so every held register costs a multiplexer as well. The read
tracker alone holds 64 entries of 52 bits (its 33-bit address serves the first-failure log), the
request queue 16 beats of 185 bits and the result store 16 lines of 65 bits. The first bank (11,900
cells) was over the top's own budget on its own, so we cut it to 4,960 cells by reading writeback
words from the data macro just in time, keeping one merge overlay per bank, two waiting lookups per
miss-buffer entry and no fill or merge register.

``QUEUE_DEPTH`` is set to bring the total nearest 193,000 cells, and every depth that we measured is
above that, so the smallest depth that still meets the throughput target wins. We ran the bench's
``test=workload`` (full-line hit traffic on all eight channels at a controller latency of 56 cycles)
at four depths.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - FIGURE throughput_gbps
     - target
   * - 8
     - 91.70
     - 108.8, missed
   * - 10
     - 102.53
     - 108.8, missed
   * - 12
     - 108.84
     - met
   * - 16
     - 108.84
     - met

A queue of 12 beats is the least that covers the lookup's round trip to the bank at full rate, so the
depth is 12. At commit c507658 the top's own synthesized netlist holds 65,017 cells, of which 60,991
are not buffers or ties (signoff's size check, which allows 51,000, fails), and the partition holds
57,220. The total is therefore about 8 x 57,220 + 65,017 = 522,800 cells against the planned
193,000. The top's own count is open: after timing closure at placement each bank is 5,444 cells and
the register file about 7,200.
