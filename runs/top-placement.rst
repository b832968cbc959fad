=======================================
Top placement: long control paths
=======================================

The first placement of the top (top-1) missed by 626 ps with 1,607 failing endpoints. We listed
them by module (``find_timing_paths`` over every failing endpoint)::

  1038 u_regs      worst -593 ps  u_regs/cmd_addr_q[3] -> decode -> addr_err_count_q[117]
   550 u_bank*     worst -120 ps  u_bank3/u_miss_buffer/victim_tag[40]
    16 ports       worst -240 ps  fab_req_ready[7], fab_rsp_valid[7], ctl_rsp_ready[6]
     1 clock ctrl  -124 ps        u_clock_ctrl/cache_enable

Three causes were clear from the paths. The register file decoded the APB command's address and
wrote the counters of all eight channels in the same cycle, and the counters are spread over the die
with their channels' error pipelines. The port gating of review finding R2 took its reset from the
one synchronizer in the west strip, up to 400 um from the ports of channel 7. The cache gate's
enable ORed every channel's next enable, which contains the wake inputs arriving from ports across
the die. Commit cd39dd4 decodes the register access into select flops a cycle after capture, gives
every channel's port gating its own reset synchronizer beside its ports, and takes the cache gate's
enable from the registered partition enables. The floorplan also fences the APB slave and the
register file into the west strip.

In top-2 the register file, the ports and the clock control meet timing. Every one of the 2,899
failing endpoints is now in a bank, worst -231 ps, after the bank was reduced to 4,960 cells
(commit 847926c)::

  u_chan7/cb_op_set[1] (partition pin)                 170.4
  u_bank7/u_miss_buffer/g_entry[7].u_entry  (match)    553.4
  u_bank7/u_pipeline  (decision and stall)             878.1
  u_bank7/u_pipeline/_548_/Y                          1176.4
  u_bank7/u_tag_ram/u_ram/ce_in                       1322.2   slack -231.2

The reduced bank works from the partition's cb_op register instead of its own op register, so the
miss-buffer match, the stall decision and the tag macro's enable all hang on the partition's pins.
Commit c507658 registers the op's set, tag, word, half and kind at the tag read and the decision's
outcome before the state changes, so the macro pins come from flops and the decision starts from a
register. In top-3 the top meets setup at global placement with 27.2 ps to spare and no failing
endpoint. The bank grew from 4,955 to 5,444 cells for it.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - worst group
   * - top-1
     - -625.6
     - -502.6
     - 1,607
     - u_regs
   * - top-2
     - -231.2
     - -197.6
     - 2,899
     - banks
   * - top-3
     - +27.2
     - 0.0
     - 0
     - none

Global placement of the top does not converge. The placer reports an overflow of 0.245 (0.241 in
top-3) and reverts to an earlier snapshot (GPL-0998, GPL-0324), and about 2,400 cells are left
with their centres over partitions or SRAMs, so the floorplan check fails on the SRAM keep-outs. In
top-3 the largest groups are 404 register-file cells over partition 0 beside the west strip's fence,
about 800 unnamed top-level cells (the cfg and err pipeline registers and port gates) over
partitions, and 150 to 330 cells of each bank inside its data macro's halo. Turning routability and timing drive off,
a density of 0.8 and a smaller step were each tried once and each diverged as well. The cause is not
found yet. This is open, and it is the first item for the next run of the top.

Port strips, density and the fence (top-4)
==========================================

Reading the placer's log of top-3 showed both regions at their limit. The fenced west strip had
1,130 um2 of movable area in 1,884 um2 of rows, exactly the target density of 0.60, and the main
region's target had been raised to 0.624 because its cells did not fit either::

  [INFO GPL-0058] White space area:             1884.233 um^2 (+0.00%)
  [INFO GPL-0059] Movable instances area:       1130.540 um^2 (+0.00%)
  [INFO GPL-0063] New Target Density:             0.6000
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The port buffers explain most of the main region's shortage. Port buffering adds 2,621 input and
2,618 output buffers, which must sit in the port strips above and below the partitions, and the
4.32 um strips left about 1.2 um of rows there between the core margin and the partitions' 2 um
halos. We made the strips 6.48 um (24 rows, 3.4 um of rows) and raised the placement density to
0.70. Global placement then reached an overflow of 0.15 in the main region before diverging, and
the legalizer placed every cell, with a largest move of 90 um.

The fence itself failed at detailed placement: 685 cells could not be legalized (DPL-0036), among
them 302 repair buffers of the register file, the west pins' port buffers and the reset
synchronizers. The legalizer keeps every cell outside the fence's group out of the fenced rows,
inclusive region or not, and repair and clock buffers join no group. With the fence removed, the
register file spreads from the strip into macro channel 0, global placement still stops at an
overflow of 0.189 (GPL-0998), and legalization succeeds with a largest move of 38 um and 4% more
wirelength::

  Total Placement Failures:          0
  max displacement           38.3 u
  delta HPWL                    4 %

.. list-table::
   :header-rows: 1

   * - run
     - port strips
     - density
     - fence
     - final overflow
     - legalization
   * - top-3
     - 4.32 um
     - 0.60
     - exclusive
     - 0.241
     - not run
   * - top-4a
     - 6.48 um
     - 0.70
     - exclusive, then inclusive
     - 0.194
     - 685 cells failed, then 0 with a 1,500 um limit (largest move 90 um)
   * - top-4b
     - 6.48 um
     - 0.70
     - none
     - 0.189
     - 0 failed, largest move 38 um

Global placement still ends with GPL-0998, so this is not closed. The remaining overflow is the
port buffers and the bank logic bunched at the partitions' cache-side pins near mid-height. These
runs used the partition of run chan-5 and its placed abstract, before scan insertion.
