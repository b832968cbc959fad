================
Floorplan check
================

``scripts/check_floorplan.py`` holds a placed or final database and the flow's settings to the
floorplan and scan targets. CI runs it on the placed partition (``make check-floorplan``).
``make signoff`` runs it on the top's placed database (``make check-floorplan-top-placed``) and on
its final one (``make check-floorplan-top``), because CI places only the partition.

Partition on a bad input (chan-3)
=================================

To see the check fail we moved the pin ``fab_req_valid`` of the placed partition (chan-3) from the
north edge to the south edge in a scratch copy and ran the check on it::

  check_floorplan iecc_chan: moved_pin.odb
  PASS utilization: 7920 um2 of synthesized cells in 46.28 x 276.21 um of core is 62.0% (target 62%)
  FAIL pin sides: 1 off their edge ['fab_req_valid on south'] (fabric north, controller south, clock and cache side east)
  PASS pin layers: 0 above M5 or supply off M5 []
  check_floorplan iecc_chan: FAIL (1 failed)

It exited with status 1, and it passes on the unmodified database. The scan-chain check reports
"NOT CHECKED" because no scan flop exists yet. Run on the top's placed database (top-2), the check
fails on the SRAM keep-outs, with 2,897 cells inside a halo (see top-placement.rst).

Top, placed (top-24)
====================

The first run at the top read the placed database of top-24 (commit 4df7fea, a copy of its
build/iecc/placed.odb after global placement and scan stitching). It showed a fault of the script
first. Global placement buffers every port, so each of the 32 chains that pass through a partition
leaves ``u_chanC/scan_out[k]`` on a net whose only load is an output port buffer. The chain walk
looked for the ``scan_out`` port on that net alone and stopped there::

  FAIL scan chains: 9163 scan flops, 0 on no chain, ['chain 0 stops at net net5244', 'chain 1 stops at net net5255', 'chain 2 stops at net net5266']

Net ``net5244`` joins ``u_chan0/scan_out[0]`` to ``output5245``, a BUFx2. The walk now follows up to
32 buffers or inverters to the next scan flop, lockup latch, partition pin or the chain's own
``scan_out``, which also covers the repair and hold buffers of a final database. Chain 4c+k must
pass through ``u_chanc`` alone (``scan_in[k]`` to ``scan_out[k]``), and chains 32 to 35 stay in the
top. On a routed database the check also reads the layers of every signal route against M7 (M5 in
the partition). A placed database has no signal routes, so that line reads NOT CHECKED there and
only ``MAX_ROUTING_LAYER`` holds it.

With the fix the placed top fails on the keep-outs alone::

  check_floorplan iecc: build/top-24/iecc/placed.odb
  PASS partition order: west to east ['u_chan0', 'u_chan1', 'u_chan2', 'u_chan3', 'u_chan4', 'u_chan5', 'u_chan6', 'u_chan7']
  PASS u_chan0 orientation: R0 (expected R0)
  PASS u_chan1 orientation: MY (expected MY)
  PASS u_chan2 orientation: R0 (expected R0)
  PASS u_chan3 orientation: MY (expected MY)
  PASS u_chan4 orientation: R0 (expected R0)
  PASS u_chan5 orientation: MY (expected MY)
  PASS u_chan6 orientation: R0 (expected R0)
  PASS u_chan7 orientation: MY (expected MY)
  PASS west strip: 9.72 um
  PASS plain channel 0: 6.46 um
  PASS plain channel 1: 6.46 um
  PASS plain channel 2: 6.46 um
  PASS SRAM count: 16 (expected 16)
  PASS u_bank0/u_data_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank0/u_data_ram/u_ram placement: R0, pins face west, in the north half (expected R0, pins west)
  PASS u_bank0/u_data_ram/u_ram in its macro channel: x 74.27 to 90.99 um, channel 57.89 to 93.01
  PASS u_bank0/u_tag_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank0/u_tag_ram/u_ram placement: R0, pins face west, in the north half (expected R0, pins west)
  PASS u_bank0/u_tag_ram/u_ram in its macro channel: x 66.19 to 72.27 um, channel 57.89 to 93.01
  PASS u_bank1/u_data_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank1/u_data_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)
  PASS u_bank1/u_data_ram/u_ram in its macro channel: x 59.89 to 76.61 um, channel 57.89 to 93.01
  PASS u_bank1/u_tag_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank1/u_tag_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)
  PASS u_bank1/u_tag_ram/u_ram in its macro channel: x 78.61 to 84.69 um, channel 57.89 to 93.01
  PASS u_bank2/u_data_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank2/u_data_ram/u_ram placement: R0, pins face west, in the north half (expected R0, pins west)
  PASS u_bank2/u_data_ram/u_ram in its macro channel: x 212.18 to 228.90 um, channel 195.80 to 230.92
  PASS u_bank2/u_tag_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank2/u_tag_ram/u_ram placement: R0, pins face west, in the north half (expected R0, pins west)
  PASS u_bank2/u_tag_ram/u_ram in its macro channel: x 204.10 to 210.18 um, channel 195.80 to 230.92
  PASS u_bank3/u_data_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank3/u_data_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)
  PASS u_bank3/u_data_ram/u_ram in its macro channel: x 197.80 to 214.52 um, channel 195.80 to 230.92
  PASS u_bank3/u_tag_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank3/u_tag_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)
  PASS u_bank3/u_tag_ram/u_ram in its macro channel: x 216.52 to 222.60 um, channel 195.80 to 230.92
  PASS u_bank4/u_data_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank4/u_data_ram/u_ram placement: R0, pins face west, in the north half (expected R0, pins west)
  PASS u_bank4/u_data_ram/u_ram in its macro channel: x 350.10 to 366.82 um, channel 333.72 to 368.84
  PASS u_bank4/u_tag_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank4/u_tag_ram/u_ram placement: R0, pins face west, in the north half (expected R0, pins west)
  PASS u_bank4/u_tag_ram/u_ram in its macro channel: x 342.02 to 348.10 um, channel 333.72 to 368.84
  PASS u_bank5/u_data_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank5/u_data_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)
  PASS u_bank5/u_data_ram/u_ram in its macro channel: x 335.72 to 352.44 um, channel 333.72 to 368.84
  PASS u_bank5/u_tag_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank5/u_tag_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)
  PASS u_bank5/u_tag_ram/u_ram in its macro channel: x 354.44 to 360.52 um, channel 333.72 to 368.84
  PASS u_bank6/u_data_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank6/u_data_ram/u_ram placement: R0, pins face west, in the north half (expected R0, pins west)
  PASS u_bank6/u_data_ram/u_ram in its macro channel: x 488.02 to 504.74 um, channel 471.64 to 506.75
  PASS u_bank6/u_tag_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank6/u_tag_ram/u_ram placement: R0, pins face west, in the north half (expected R0, pins west)
  PASS u_bank6/u_tag_ram/u_ram in its macro channel: x 479.94 to 486.02 um, channel 471.64 to 506.75
  PASS u_bank7/u_data_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank7/u_data_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)
  PASS u_bank7/u_data_ram/u_ram in its macro channel: x 473.64 to 490.36 um, channel 471.64 to 506.75
  PASS u_bank7/u_tag_ram/u_ram halo: 2.00/2.00/2.00/2.00 um
  PASS u_bank7/u_tag_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)
  PASS u_bank7/u_tag_ram/u_ram in its macro channel: x 492.36 to 498.44 um, channel 471.64 to 506.75
  FAIL macro keep-outs: 844 cells inside a halo, 647 of them over the SRAM itself ['_0686_', '_0692_', '_0697_', '_0714_', '_0788_']
  PASS row halo setting: MACRO_ROWS_HALO_X/Y 2 2 um
  PASS pins placed: 0 unplaced []
  PASS pin sides: 0 off their edge [] (fabric north, controller south, clock, reset, scan and APB west)
  PASS pin layers: 0 above M7 or supply off M5 []
  PASS pin layer directions: north ['M3'], south ['M3'], east [], west ['M4', 'M6']
  PASS channel pins over their partition: 0 fabric or controller pins outside their partition's span []
  PASS clock pin at mid-height: 0.01 um from mid-height
  PASS routing layers: MAX_ROUTING_LAYER is M7, the target is M7
  PASS grid layers: supply wires above M7: none
  NOT CHECKED signal routes: no routed net in this database yet
    chain 0: 0 flops, 0 lockup latches, through u_chan0/scan_out[0]
    chain 1: 0 flops, 0 lockup latches, through u_chan0/scan_out[1]
    chain 2: 0 flops, 0 lockup latches, through u_chan0/scan_out[2]
    chain 3: 0 flops, 0 lockup latches, through u_chan0/scan_out[3]
    chain 4: 0 flops, 0 lockup latches, through u_chan1/scan_out[0]
    chain 5: 0 flops, 0 lockup latches, through u_chan1/scan_out[1]
    chain 6: 0 flops, 0 lockup latches, through u_chan1/scan_out[2]
    chain 7: 0 flops, 0 lockup latches, through u_chan1/scan_out[3]
    chain 8: 0 flops, 0 lockup latches, through u_chan2/scan_out[0]
    chain 9: 0 flops, 0 lockup latches, through u_chan2/scan_out[1]
    chain 10: 0 flops, 0 lockup latches, through u_chan2/scan_out[2]
    chain 11: 0 flops, 0 lockup latches, through u_chan2/scan_out[3]
    chain 12: 0 flops, 0 lockup latches, through u_chan3/scan_out[0]
    chain 13: 0 flops, 0 lockup latches, through u_chan3/scan_out[1]
    chain 14: 0 flops, 0 lockup latches, through u_chan3/scan_out[2]
    chain 15: 0 flops, 0 lockup latches, through u_chan3/scan_out[3]
    chain 16: 0 flops, 0 lockup latches, through u_chan4/scan_out[0]
    chain 17: 0 flops, 0 lockup latches, through u_chan4/scan_out[1]
    chain 18: 0 flops, 0 lockup latches, through u_chan4/scan_out[2]
    chain 19: 0 flops, 0 lockup latches, through u_chan4/scan_out[3]
    chain 20: 0 flops, 0 lockup latches, through u_chan5/scan_out[0]
    chain 21: 0 flops, 0 lockup latches, through u_chan5/scan_out[1]
    chain 22: 0 flops, 0 lockup latches, through u_chan5/scan_out[2]
    chain 23: 0 flops, 0 lockup latches, through u_chan5/scan_out[3]
    chain 24: 0 flops, 0 lockup latches, through u_chan6/scan_out[0]
    chain 25: 0 flops, 0 lockup latches, through u_chan6/scan_out[1]
    chain 26: 0 flops, 0 lockup latches, through u_chan6/scan_out[2]
    chain 27: 0 flops, 0 lockup latches, through u_chan6/scan_out[3]
    chain 28: 0 flops, 0 lockup latches, through u_chan7/scan_out[0]
    chain 29: 0 flops, 0 lockup latches, through u_chan7/scan_out[1]
    chain 30: 0 flops, 0 lockup latches, through u_chan7/scan_out[2]
    chain 31: 0 flops, 0 lockup latches, through u_chan7/scan_out[3]
    chain 32: 2290 flops, 2 lockup latches
    chain 33: 2291 flops, 0 lockup latches
    chain 34: 2291 flops, 0 lockup latches
    chain 35: 2291 flops, 0 lockup latches
  PASS scan chains: 9163 scan flops, 0 on no chain [], 0 broken []
  PASS partition chains: 0 of 36 chains not through their own partition pin []
  check_floorplan iecc: FAIL (1 failed)

Of the 844 cells whose centres lie inside an SRAM halo, 647 lie over the macro itself, the deepest
10.3 um inside the keep-out's edge. None is left after detailed placement: the same run's build/iecc/resized.odb (placement
repair and legalization) passes every line of the check, with 0 cells inside a halo.

.. list-table::
   :header-rows: 1

   * - cells inside a halo on the placed top
     - count
   * - channel pipeline registers (``cfg_``, ``err_``)
     - 304
   * - bank logic, most of it a bank's writeback unit over the facing bank's data macro
     - 392
   * - top-level gates, repair and port buffers
     - 120
   * - register file and clock control
     - 28

The registers are put there by the flow. flow/iecc/post_global_place.tcl sets each channel
pipeline register 3 um outside its partition's cache side, at the height of the partition pin it
serves. The facing data macro's 2 um halo ends at that edge (bank 2k+1's macro beside partition 2k
in the south half, bank 2k's beside partition 2k+1 in the north half), so a register lands 1 um
inside the macro wherever its pin lies alongside it. That is 47 of each even partition's 76
registers and 29 of each odd partition's. The other 540 cells are what global placement leaves over
the macros at its final overflow of 0.0994 (GPL-1001 at iteration 1229, no GPL-0998). The
legalizer takes every one of them out, but the placed design is not held to its keep-outs, so the
top's placed check fails. It stays a miss of the flow, and the flow is left as it is.

Top on a bad input
==================

In a scratch copy of top-24's placed database we flipped bank 3's data macro from MY to R0 in
place, keeping its outline, so that its pins face west, away from partition 3::

  before u_bank3/u_data_ram/u_ram MY 197804 55920 214524 139920
  after u_bank3/u_data_ram/u_ram R0 197804 55920 214524 139920

The check exits with status 1. Against the real database only these lines change::

  check_floorplan iecc: build/top-24/fault/placed_u_bank3_data_R0.odb
  FAIL u_bank3/u_data_ram/u_ram placement: R0, pins face west, in the south half (expected MY, pins east)
  check_floorplan iecc: FAIL (2 failed)

On the real database the same line passes
(``PASS u_bank3/u_data_ram/u_ram placement: MY, pins face east, in the south half (expected MY, pins east)``),
and the keep-out line is the only failure there.

Top, final (top-24)
===================

The make of top-24 first stopped in the partition's clock-tree stage (RSZ-0060, runs/chan-cts-repair.rst)
and was started again. Its final database (06:56:50, after the repair stage's ECO reroute) was read
by the check as ``python3 scripts/check_floorplan.py --level iecc --odb build/iecc/final.odb``
while make wrote the top's views. Every one of its 75 items passes, the keep-outs among them::

  PASS macro keep-outs: 0 cells inside a halo, 0 of them over the SRAM itself []
  PASS pin sides: 0 off their edge [] (fabric north, controller south, clock, reset, scan and APB west)
  PASS routing layers: MAX_ROUTING_LAYER is M7, the target is M7
  PASS signal routes: 87498 routed nets on M1, M2, M3, M4, M5, M6, M7, 0 above M7 []
  PASS scan chains: 9163 scan flops, 0 on no chain [], 0 broken []
  PASS partition chains: 0 of 36 chains not through their own partition pin []
  check_floorplan iecc: PASS (0 failed)

It was run by hand on that database rather than by make's ``check-floorplan-top``, because the
running make had read the Makefile before that target existed.

What the final database adds was tried on scratch copies only. The partition's placed database
with two signal routes added by hand, one on M3 and one from M4 through vias to M6, fails on the
second::

  FAIL signal routes: 2 routed nets on M3, M4, M5, M6, 1 above M5 ['_001_']

We put six buffers in front of one link of chain 32 and six in front of ``u_chan7/scan_in[3]`` in
top-24's legalized database, as hold repair would. The check still passes there, with chain 32 at
2,290 flops and chain 31 through ``u_chan7/scan_out[3]``. The old walk, which passed at most four
buffers, stopped chain 32 after one flop. With the SI of chain 34's second flop left open in the
placed copy, the chain check fails::

  FAIL scan chains: 9163 scan flops, 2290 on no chain ['u_bank2/u_data_port/cb_res_check\\[12\\]$_DFF_P_', 'u_bank2/u_data_port/cb_res_check\\[14\\]$_DFF_P_', 'u_bank2/u_data_port/cb_res_check\\[26\\]$_DFF_P_'], 1 broken ['chain 34 stops at net u_bank5/u_miss_buffer/g_entry\\[3\\].u_entry/_014_']
