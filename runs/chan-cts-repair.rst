==================================================
Partition: clock-tree repair that did not converge
==================================================

The partition's clock-tree stage builds the tree and then repairs setup and hold with the built tree
(``SKIP_CTS_REPAIR_TIMING = 1``, repair in the post-CTS hook), aiming at 25 ps of setup margin and
15 ps of hold margin with every endpoint under the margin listed (``TNS_END_PERCENT = 100``). On a
clean build at eb9114f the stage took 33 minutes on 8 threads, 32 of them in ``repair_timing``. Run
chan-cts1 repeats that stage on 4 threads from the same placed database and writes a byte-identical
database in 42 minutes. Run chan-cts2 is the same stage with the change below.

Cause
=====

The repair starts with 3,474 endpoints under the margin. Of these, 3,458 start at the request
queue's one-hot read select (``u_request_queue.u_fifo/read_sel``) and 3,457 end in the read tracker
(3,323 entry bits, 63 ``local_entry``, 64 ``write_sel``, 7 ``count``). They are one cone: the queue
head, the issue decision and the tracker's write enable, which fans out to every entry bit (the path
of chan-3 and chan-4 in chan-placement.rst). The first phase of ``repair_timing`` works through the
endpoints in order of their starting slack. It took the worst slack from -139.6 to -0.25 ps in 80
passes and then kept nothing for the next 1,118 (columns: pass, buffers removed, cells resized,
buffers inserted, cells cloned, pins swapped, area, WNS, TNS by start point and by endpoint,
endpoints under the margin at the phase's start, worst endpoint)::

       0* | 0 |  0 |  0 | 0 |  0 | +0.0% | -139.593 | -5619.5 | -187094.4 | 3474 | u_read_tracker/entry\[26\]\[28\]$_DFFE_PP_/D
      49* | 1 | 26 | 21 | 0 |  9 | +0.0% |   -5.423 | -4032.6 |     -53.1 | 3474 | u_read_tracker/local_entry\[26\]$_DFFE_PP_/D
      80* | 1 | 38 | 22 | 0 | 10 | +0.0% |   -0.249 | -4016.6 |      -0.2 | 3474 | u_issue/u_request.out_data\[45\]$_DFFE_PP_/D
    1198* | 1 | 52 | 25 | 0 | 12 | +0.0% |   -0.249 | -4016.6 |      -0.2 | 3474 | u_issue/u_request.out_data\[45\]$_DFFE_PP_/D
    1202+ | 1 | 53 | 25 | 0 | 12 | +0.0% |    0.255 | -4016.4 |       0.0 |  246 | u_read_tracker/local_entry\[26\]$_DFFE_PP_/D
    final | 1 | 99 | 25 | 0 | 12 | +0.0% |   26.121 | -4016.4 |       0.0 |    0 | u_read_tracker/entry\[30\]\[50\]$_DFFE_PP_/D

The endpoint at the top from pass 80 on, ``u_issue/u_request.out_data[45]``, is a path from the same
select (``read_sel[10]``, through four placement buffers of the select tree and the queue head) that
started at -0.25 ps. It lies near the end of the list, so the phase never reached it. For every
endpoint after the first, the phase keeps a repair only if the worst slack does not get worse. The
tracker endpoints reached 25 ps within a few passes, but the sizes and buffers that did it loaded
the select tree and took out_data[45] from -0.249 to -0.368 or -0.453 ps, so each endpoint's passes
were all undone. With the repair's debug output on, in a session of our own on the stage's
pre-repair snapshot (``CTS_SNAPSHOTS = 1``, the same dont-use list and padding, and the stage's WNS
and move counts through pass 150)::

  LEGACY* Phase: Doing endpoint u_read_tracker/entry[26][27]$_DFFE_PP_/D (18/3474) ...
  LEGACY* Phase: Worsened after changes: WNS (-0.249 -> -0.368) TNS (-0.2 -> -0.4) Endpoint slack (6.871 -> 8.989)
  LEGACY* Phase: Worsened after changes: WNS (-0.249 -> -0.368) TNS (-0.4 -> -0.4) Endpoint slack (6.871 -> 25.712)
  LEGACY* Phase: Restoring best slack; endpoint slack = 6.871, WNS = -0.249

Each pass updates the timing of the whole cone, which took 1 to 2 s. The phase's own stop for lack
of progress only acts after 1,000 passes and measures TNS against zero, which was already -0.2 ps,
so it ended at pass 1,198. The sizing and Vt phase after it (rows marked +) lifted out_data[45] with
one resized cell, and the swap of the critical cells at the end took every endpoint over the margin.

Fix
===

``flow/iecc_chan/cts_post.tcl`` sets ``TNS_END_PERCENT`` to 0 for this stage and sources the shared
hook. The first phase then works on the worst endpoint alone, moving to whichever endpoint is worst
after each pass, and ends when the endpoint it last repaired meets the margin or the worst slack
stops improving. The sizing and Vt phase then visits each endpoint under the margin in turn and
keeps only moves that lose neither WNS nor TNS. The top's hook, which sources ``flow/cts_post.tcl``
too, is unchanged. In chan-cts2 the first phase ends after 49 passes, and the sizing phase takes the
worst slack to +24.2 ps by pass 906, with the op FIFO of ``u_op_former`` as its last worst
endpoint::

      49* | 1 | 26 | 21 | 0 |  9 | +0.0% |   -5.423 | -4032.6 |     -53.1 | 3474 | u_read_tracker/local_entry\[26\]$_DFFE_PP_/D
     906+ | 1 | 61 | 21 | 0 |  9 | +0.0% |   24.150 | -4016.4 |       0.0 |  966 | u_op_former/u_op_fifo/entry\[1\]\[94\]$_DFFE_PP_/D
    final | 1 | 76 | 21 | 0 |  9 | +0.0% |   25.469 | -4016.4 |       0.0 |    0 | u_read_tracker/entry\[26\]\[38\]$_DFFE_PP_/D

Hold repair is the same in both runs (9,556 endpoints, 10,837 buffers, 5 to 6 minutes) and ends at
+4.3 ps against its 15 ps margin (RSZ-0064) on ``u_read_tracker/entry[34][17]`` SI, before
legalization.

Results
=======

Both runs start from the clean build's ``3_place.odb`` and run ``make do-cts`` of the flow on 4
threads. The stage figures after it are read in a session of our own on the written database
(placement parasitics, the flow's constraints read again with the built tree). chan-cts1's global
route is the clean build's own stage on the identical database (8 threads), and chan-cts2's is ours
(4 threads), both with the flow's settings, read from the stage's last timing line (``Clock mclk
slack``) and the hold repair's last line.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-cts1 (stock hook)
     - chan-cts2 (this change)
   * - clock-tree stage, 4 threads
     - 42 min 16 s (33 min 10 s on 8 threads)
     - 10 min 59 s
   * - repair_timing in that stage
     - 2,461 s
     - 568 s
   * - setup repair passes, first phase and in all
     - 1,198 and 1,400
     - 49 and 906
   * - setup buffers, resized cells
     - 25, 99
     - 21, 76
   * - setup after the stage, SS
     - +25.67 ps
     - +25.19 ps
   * - hold after the stage, FF
     - +10.76 ps
     - +10.76 ps
   * - cell area after the stage
     - 9,152 um2
     - 9,151 um2
   * - setup at global route, SS
     - +25.2 ps
     - +25.9 ps
   * - hold at global route (repair's last line)
     - +15.0 ps, 633 buffers
     - +15.0 ps, 655 buffers
   * - global route overflow, cell area
     - 0, 9,265 um2
     - 0, 9,267 um2

The times were taken on a shared machine, with a load of 14 to 20 on its 15 cores during both runs.
chan-cts2, run a second time with the committed hook (ca0fad2) at a load of about 30, wrote the same
database (same checksum) in 15 minutes.

Not run and open
================

We did not route in detail or run sign-off, so chan-7's sign-off figures (setup +15.7 ps at SS, hold
+6.7 ps at FF) are not yet confirmed for this change; ``make final-chan`` and the partition's
sign-off are the check. The top's clock-tree stage was not run. The global route stage's own repair
shows the same walk in both runs: its first phase ran to pass 1,200, held from pass 430 at +3.4 ps
in chan-cts2 (the worst endpoint a scan enable pin of the tracker) and from pass 829 at +14.1 ps in
chan-cts1, and the final Vt swap then took both over the margin. We left that stage as it is,
because there the first phase kept improving for several hundred passes and the sizing phase does
not run once TNS is zero.

The change relies on that sizing phase at the clock-tree stage as well. Had the first phase left
every endpoint at or above zero, only the final Vt swap would have worked on the endpoints between
zero and the margin, and the repair's last line would show endpoints still under it. In chan-cts2
the first phase stopped at -5.4 ps, so this did not arise.

chan-13: the hold repair's buffer limit
=======================================

chan-13 is the partition of commit 4df7fea (the flush drain and spurious-beat repairs), built from
an empty build folder. Its first tree stage stopped after 28 minutes in the hold repair::

  final |       0 |   12304 |            0 |   +10.7% |  13.335 |   0.000 | u_decode/syndrome_data[45]$_DFFE_PN_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 12304 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The repair starts with 9,777 endpoints under its 15 ps margin, nearly all of them scan inputs at
FF, and 12,304 buffers is the repair's default limit of 20% of the instances. No endpoint was below
zero when it stopped (worst +13.3 ps). chan-cts2 had needed 10,837 buffers for 9,556 endpoints, so
the new placement needed a few hundred more than the limit allows. ``flow/iecc_chan/cts_post.tcl``
now sets the limit to 30% for the partition (``IECC_HOLD_BUFFER_PERCENT``, read by the shared hook
``flow/cts_post.tcl``); the top's repair is unchanged. The stage run again from the same placed
database took 28 minutes and ended with 12,494 hold buffers and hold at +14.9 ps::

  final |       0 |   12494 |            0 |   +10.8% |  14.944 |   0.000 | u_op_send/u_operation.skid_data[91]$_DFF_P_/SI

The setup repair in that stage behaved as in chan-cts1 rather than chan-cts2: its first phase stopped
after 28 passes at -33.9 ps on ``u_read_tracker/entry[52][5]``, the sizing phase took 1,200 passes
to -26.4 ps, and the final Vt swap took the worst endpoint to +6.9 ps (under the 25 ps margin,
RSZ-0062), in 1,535 s. The global route stage after it read setup +28.2 ps at SS and hold +15.0 ps
(375 hold buffers), and chan-13's sign-off passed with setup +8.0 ps and hold +7.8 ps.
