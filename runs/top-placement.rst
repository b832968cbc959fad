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
