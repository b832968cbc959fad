===========================
Build: stage times
===========================

A release run starts from an empty build folder, so the whole of ``make -k signoff`` must fit in a
working session of the machine (15 cores, 47 GB). Since this commit the top is floorplanned and
placed on views of the placed partition (``make early-views-chan``), so that its first stages run
beside the partition's tree, route and ECO. The placed and final LEFs of the partition are identical
(their obstructions cover the whole outline), and the top's clock-tree stage compares them before
it starts. The partition's sign-off, views and views check then run beside the top's later stages,
and the project's scripts side by side once both sign-off runs exist (Makefile, mk/targets.mk).

Stage times
===========

The times below come from the rebuild of chan-7 and run top-15 on 2026-12-26, both by ``make`` at
8 threads, with other work sharing the machine (load 15 to 32 on 15 cores for most of the
partition's route). They are wall-clock times from the flow's own logs. chan-8 is the partition
with the clock-tree repair bounded (runs/chan-cts-repair.rst), run at a lower priority beside them
and with its out-of-memory score raised, so that the kernel would take it first; it did, during its
detailed route, while the top's detailed route and a CI run shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - partition (chan-7 rebuilt)
     - partition (chan-8)
     - top (top-15)
   * - synthesis
     - 1.5 min
     - 2.2 min
     - 2.6 min
   * - floorplan, grid
     - 1.2 min
     - 1.2 min
     - 2.6 min
   * - global placement
     - 5.6 min
     - 7.7 min
     - 11.7 min
   * - placement repair and legalization
     - 1.6 min
     - 1.7 min
     - 2.8 min
   * - clock-tree stage
     - 33.2 min
     - 10.8 min
     - 12.3 min
   * - global route
     - 25.6 min
     - 37.1 min
     - 11 min (the route itself 5.6 min)
   * - detailed route
     - 98.0 min (20.1 GB)
     - stopped by the out-of-memory killer after 92.6 min (22.8 GB), in its last iteration at 11 violations
     - not ended: iteration 0 ended at 22,212 violations after 48.7 minutes, and iteration 1 had just begun when the work was committed
   * - ECO (port buffers and reroute)
     - 33 min
     - not reached
     - not reached
   * - final (fill, merge, reports)
     - 4 min
     - not reached
     - not reached
   * - views (three corners and the latency file)
     - 5 min
     - not run
     - not reached
   * - sign-off (``-j 6``, beside the top's flow)
     - 46 min, ``SIGNOFF PASS``
     - not run
     - not reached

The partition reached its final database 3 hours 24 minutes after its synthesis started, two
thirds of it in routing. The top's floorplan and placement took 17 minutes beside the partition's
tree stage. They were run again after the partition's final database existed, once its LEF had
been made equal to the placed one (09:43 to 09:59), and the top's tree stage followed at once
(10:04 to 10:16), so with the early views the top waits for the partition only from its clock-tree
stage on. The bound on the partition's clock-tree repair takes 22 minutes off that wait.

What is not yet measured: a top detailed route, repair stage, final stage and sign-off with this
commit's scripts, and a whole ``make -k signoff`` from an empty folder. Earlier figures for those
stages (runs/top-routing.rst) are 44 to 74 minutes for the top's detailed route, about 40 for its
repair stage with the reroute, and 35 to 64 for its sign-off.

chan-9 and the rest of top-15
=============================

chan-9 is the partition on its new minimum budgets (runs/port-budgets.rst), built by ``make`` in a
work tree of its own from commit 7a8667b (the route and the ECO stage from 76f4226 and 243ac23,
whose changes touch neither stage's run here), beside top-15's repair stage. Its detailed route ran
on 12 threads (``DRT_CORES``) at the same time as top-15's ECO reroute on 8, so both shared the
machine's 15 cores and about 41 of its 47 GB:

.. list-table::
   :header-rows: 1

   * - stage (chan-9)
     - wall time
   * - synthesis
     - 1.5 min
   * - floorplan, grid
     - 0.6 min
   * - global placement
     - 6.7 min
   * - placement repair and legalization
     - 1.8 min
   * - clock-tree stage
     - 8.6 min (9,868 hold endpoints, 8,672 hold buffers)
   * - global route
     - 17.4 min (setup +25.6 ps, hold +15.0 ps, the flow's constraints)
   * - detailed route
     - 61.0 min on 12 threads (26.9 GB), 0 violations
   * - ECO (port buffers and reroute)
     - 26 min: timing repair had taken out the buffers of ``scan_out[0]`` and ``scan_out[2]``
   * - final (fill, merge, reports)
     - 4 min

The partition reached its final database 2 hours 23 minutes after its synthesis started, against
3 hours 24 minutes for chan-7 rebuilt. Two changes since then take more off the next build: the
port-buffer ECO keeps the routed database when no port lacks its buffer (commit 243ac23), and the
buffer at each port is kept from the tree stage on (commit e5716fe), so that stage should have
nothing to route.

top-15 from its detailed route on (12 threads for the route, 8 for the rest): the detailed route
took 117 minutes, 20 of them in stubborn-tile iterations on six markers at the partition's
obstruction (runs/top-routing.rst). The repair stage's extraction and repair took about 7 minutes.
Its first ECO reroute stopped after 45 minutes with DRT-1231 (no access point for the SE pin of
``u_bank3/u_miss_buffer/victim_tag[11]``); the second attempt, with the wires of 68 nets round that
cell destroyed, ran its iteration 0 in about 50 minutes and its iteration 1 in about 45, on 8
threads beside chan-9's route. The top's ECO reroute is thus about as long as its first detailed
route, because every iteration of the router visits the whole die.

That second attempt was then taken by the out-of-memory killer at 80% of its iteration 1 (20.8 GB),
when chan-9's views and sign-off and a CI run were started beside it and beside chan-9's ECO route:
a scheduling fault of this session, not of the flow, whose graph never puts two routes or a route
and a sign-off of the other level together except the partition's sign-off beside the top's route.
The reroute was started again from the same repaired database, alone on 12 threads (run top-15,
attempt 2b), and stopped after 20 minutes, at 30% of its iteration 0 (390 violations): at that pace
it would have ended too late in the session for the sign-off, and top-15 is built on chan-7's views
and the partition's old obstruction, so the machine went to the top on chan-9's views instead
(top-16, which had not reached its detailed route when this record was written).

chan-10 and top-17
==================

chan-10 is the partition built by ``make`` on main from commit 9c49ef5 (port buffers put in and
kept through the tree's setup repair), beside top-17, at a lower priority and with its
out-of-memory score raised. top-17 is the top on chan-9's views with the same commit's top flow
(runs/top-routing.rst). Wall-clock times from the flows' logs:

.. list-table::
   :header-rows: 1

   * - stage
     - partition (chan-10)
     - top (top-17)
   * - synthesis
     - 2.0 min
     - top-16's, not run again
   * - floorplan, grid
     - 1.4 min
     - top-16's
   * - global placement
     - 6.4 min
     - top-16's
   * - placement repair and legalization
     - 1.9 min
     - top-16's
   * - clock-tree stage
     - 11.5 min (third start: the first stopped on RSZ-3009 in hold repair with the port buffers
       marked, the second left ``scan_out[0]`` and ``scan_out[2]`` without a buffer)
     - 16.3 min (second start; the first stopped on RSZ-3009 after 12.5 min)
   * - global route
     - 30.0 min, beside the top's detailed route (chan-9: 17.4 min)
     - 18.1 min, 7.6 of them pin access, with the slew driver swap
   * - detailed route
     - first start taken by the out-of-memory killer after 11 minutes (13.1 GB), when it was started
       beside top-17e's sign-off, a CI run and top-18's tree stage (a scheduling fault); run again
       from the same global route, 49.4 min on 12 threads (peak 27.9 GB), 0 violations after 6
       iterations, beside top-20's placement and tree stage at four threads
     - 107.7 min on 12 threads (23.1 GB), 0 violations
   * - ECO (port buffers)
     - under a minute: no port without its buffer, the routed database kept
     - (top: the repair stage)
   * - repair stage
     - (partition: none)
     - 8 min for extraction and repair; the reroute was stopped after 15 minutes
   * - final (fill, merge, reports)
     - 4 min
     - 8 min (top-17e: top-17's route without the repair stage)
   * - sign-off
     - 40 min at ``-j 6``, ``SIGNOFF PASS``, beside top-20's tree stage, global route and the start
       of its detailed route
     - 96 min at ``-j 8`` (top-17e; drc alone 31 min of it at the end), beside a CI run, two tree
       stages and the flat timing and clock report sessions

chan-10's detailed route was started again with ``make -o build/iecc_chan/cts.key -o
build/iecc_chan/grt.key abstract-chan signoff-chan`` on main at commit c50c5d2, whose partition
flow differs from 9c49ef5's only by a comment in flow/cts_post.tcl: the two keys were held, so that
the comment did not send the partition back to its tree stage. From synthesis to its final database
the partition took 1 hour 47 minutes of stage time (chan-9: 2 hours 23 minutes).

The top's repair stage would have added a reroute of about two hours (three full passes of the
router at about 40 minutes each), which is why it now keeps the routed database when nothing misses
and why hold is now repaired on the global routes as well.

chan-11 and top-22: the first build from an empty folder
========================================================

chan-11 and top-22 are one ``make -j 8 -k signoff`` of commit 8efa563 from an empty build folder, on a
new machine of the same kind (15 cores, 47 GB), started at 05:42 UTC. Each time below is a stage's
end, read from its log file's time, with the time since the start:

.. list-table::
   :header-rows: 1

   * - stage
     - partition (chan-11)
     - top (top-22)
   * - synthesis
     - 05:44 (0:02)
     - 05:55:43 (0:14, beside the partition's placement)
   * - floorplan, grid
     - 05:45:35 (0:03)
     - 05:58 (0:16)
   * - global placement
     - 05:52:46 (0:11)
     - 06:08:56 (0:27)
   * - placement repair and legalization
     - 05:54:47 (0:13)
     - 06:11:45 (0:30), on the placed partition's views
   * - clock-tree stage
     - 06:01:58 (0:20; 8,668 hold buffers, setup +25.5 ps)
     - 07:16 to 07:30:49 (1:49; waits for the partition's final views, then 14.8 min)
   * - global route
     - 06:17:43 (0:36)
     - 07:48 (2:06)
   * - detailed route
     - 07:02:43 (1:21; 45 min on 12 threads, 0 violations)
     - started at 07:48 on 12 threads; at 30% of iteration 0 after 6 minutes (7,580 violations)
       when the machine was replaced
   * - ECO (port buffers)
     - 07:03, the routed database kept
     - not reached
   * - final (fill, merge, reports)
     - 07:08 (1:26)
     - not reached
   * - views and latency file
     - 07:16 (1:34)
     - not reached
   * - sign-off
     - ``SIGNOFF PASS`` at ``-j 6`` beside the top's tree stage and global route
     - not reached

From synthesis to its final database the partition took 1 hour 26 minutes (chan-10: 1 hour 47,
stage by stage). Its sign-off figures equal chan-10's to the last digit (cell area 9,307.2 um2,
setup +4.247 ps, 21.238 mW, 368,726.7 um of wire, 57,564 cells synthesized and 72,008 placed), and
``--record`` left runs/signoff.csv unchanged, so the partition's flow repeats exactly at its thread
counts. The scan shift (4 of 4 chains), the partition's views check and the four-state reset check
passed in the same run.

The top waits for the partition's final views from its tree stage on, so the critical path runs
through the partition's route: the top's detailed route began 2 hours 6 minutes after the start.
With top-20's 95 minutes of detailed route, about 30 for a repair stage that keeps the route, 8 for
the final stage and 75 to 96 for the top's sign-off at ``-j 8`` (top-17e, top-20e), the whole build
comes to about 5.5 to 6 hours, and about 2 hours more when the repair stage must reroute. The
machine was replaced during the top's detailed route, and its build folder with it; the next build
(chan-12 and top-23, below) starts from an empty folder again.

chan-12 and top-23: a whole build from an empty folder
=======================================================

chan-12 and top-23 are one ``make -j 8 -k signoff RUN=top-23 VIEWS_TOP_RUN=top-23
VIEWS_CHAN_RUN=chan-12`` of commit 1fc6a1b from an empty build folder, started at 08:31:46 UTC on
another new machine of the same kind (15 cores, 47 GB; its stages ran about a third faster than
chan-11's). Stage ends from the log files' times, with the time since the start:

.. list-table::
   :header-rows: 1

   * - stage
     - partition (chan-12)
     - top (top-23)
   * - synthesis
     - 08:33:13 (0:01)
     - 08:41:17 (0:09, beside the partition's placement)
   * - floorplan, grid
     - 08:34:14 (0:02)
     - 08:42:35 (0:11)
   * - global placement
     - 08:39:39 (0:08)
     - 08:49:27 (0:18)
   * - placement repair and legalization
     - 08:40:41 (0:09)
     - 08:51:27 (0:20), on the placed partition's views
   * - clock-tree stage
     - 08:45:20 (0:14)
     - 09:37 to 09:49:37 (1:18; waits for the partition's final views, then 12.2 min)
   * - global route
     - 08:55:48 (0:24)
     - 10:02:06 (1:30; 12.5 min)
   * - detailed route
     - 09:28:01 (0:56; 27.9 min on 12 threads, 0 violations, peak 27.9 GB)
     - 11:00:41 (2:29; 54.4 min on 12 threads, 0 violations after 7 iterations, peak 22.6 GB)
   * - ECO (partition: port buffers) or repair stage (top)
     - 09:28:12, the routed database kept
     - extraction, threshold-voltage swaps and repair 11:01 to 11:09:19; ECO reroute 11:10 to
       12:06 (47.7 min, 0 violations); extraction and swaps again to 12:09:13
   * - final (fill, merge, reports)
     - 09:31:29 (1:00)
     - see runs/top-routing.rst, run top-23
   * - views and latency file
     - 09:37:26 (1:06)
     -
   * - sign-off
     - ``SIGNOFF PASS`` at ``-j 6`` (27 passed), beside the top's tree stage, global route and
       detailed route
     - see runs/top-routing.rst, run top-23

The partition again repeated chan-10's figures exactly (``--record`` left runs/signoff.csv
unchanged), and its scan shift (4 of 4 chains), views check and the four-state reset check passed.
``signoff run --release`` on the same partition database (``-j 4``, beside the top's ECO reroute)
ended ``SIGNOFF PASS`` with 28 checks passed, record among them.

The top's detailed route began 1 hour 31 minutes after the start, and the partition's route is the
critical path up to there. The top's repair stage found one endpoint under its trigger (hold
-13.2 ps in the merged constraints at ``u_apb/prdata_q[25]/SI``), so it repaired to its margins and
routed the top again, which took 48 minutes of the run.

chan-13 and top-24: a whole build from an empty folder
======================================================

chan-13 and top-24 are one ``make -j 8 -k signoff RUN=top-24 VIEWS_TOP_RUN=top-24
VIEWS_CHAN_RUN=chan-13`` of commit 4df7fea from an empty build folder, started at 01:30:50 UTC. The
partition's tree stage stopped with RSZ-0060 at 02:05 (runs/chan-cts-repair.rst), and make was
started again at 02:18 with the flow of 81925bb, which reran the partition from its tree stage; the
top's stages up to legalization were kept. Stage ends from the log files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - partition (chan-13)
     - top (top-24)
   * - synthesis
     - 01:32:01
     - 01:37:37
   * - floorplan, grid
     - 01:32:19
     - 01:38:12
   * - global placement
     - 01:35:51
     - 01:44:27
   * - placement repair and legalization
     - 01:36 (again at 02:13 in the restart)
     - 01:46:11, on the placed partition's views
   * - clock-tree stage
     - 02:41:11 (28 minutes, 25 of them in the setup repair)
     - 03:39:34 (waits for the partition's final views)
   * - global route
     - 02:48:36
     - 03:54:03
   * - detailed route
     - 03:16:50 (0 violations)
     - 05:03:06 (69.0 min on 12 threads beside the partition's second sign-off, 0 violations)
   * - ECO (partition: port buffers) or repair stage (top)
     - 03:17:16
     - extraction, swaps and repair to 05:11:50; first ECO reroute stopped on DRT-1231 at 05:55:54,
       second attempt to 06:47:29 (43.2 min of detailed routing, 0 violations); extraction and swaps again
       to 06:51:28
   * - final (fill, merge, reports)
     - 03:20:07
     - 06:56:50 (5:26)
   * - sign-off
     - ``SIGNOFF PASS`` at ``-j 6`` (27 passed) from 03:22 to about 03:53, beside the top's tree
       stage; again on the bench of 3cc8078 from 04:26 to 05:02, beside the top's detailed route
     - not started when this was written (queued behind the port budgets under build/memory.lock)

The restart cost the partition's tree stage once more (28 minutes), and the second ECO reroute
attempt and a CI run beside it slowed the top's end.
