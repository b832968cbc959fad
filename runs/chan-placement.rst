===========================================
Partition placement: read-pointer fanout
===========================================

The first placements of ``iecc_chan`` (chan-1 and chan-2 in the table of runs) missed the clock by
95 and 118 ps. Both worst paths started at one bit of a binary FIFO pointer. In chan-2 it was the read
tracker's read pointer, which selects the head of a 64-entry array of 52 bits, and the placer's
repair strung seven BUFx5 cells in a row to reach its 3,300 loads::

  u_read_tracker/_32745_/QN (DFFHQNx3)         97.7
  u_read_tracker/place10150/Y (BUFx5)  fanout 43   195.7
  u_read_tracker/place10137/Y (BUFx5)  fanout 56   365.6
  ...
  u_read_tracker/place10123/Y (BUFx5)  fanout 52  1014.1
  u_decode/syndrome_addr[25]/D                   1242.1
  slack (VIOLATED)                               -117.8

The slew report showed the same nets 30 to 80 ps over the 320 ps limit. We changed the FIFO to
one-hot read and write pointers, so each entry has its own select bit with a fanout of the entry
width, and the head is an AND-OR of the entries (commit afd81b2). That took the partition to
-66.1 ps (chan-3), with TNS from -130.5 to -30.8 ns. The worst path of chan-3 runs from the request
queue's one-hot select through the queue head, the RMW hazard compare and the issue decision to the
write enable of the tracker, whose own pointers were still binary::

  u_request_queue.u_fifo/read_sel[7]/QN          77.7
  u_request_queue.u_fifo/_15225_/Y  (queue head) 364.7
  u_issue/_10284_/Y  (issue decision)            740.8
  u_read_tracker ... entry[55][51]/D  (write)    slack -66.1

Commit 9a28793 gives the tracker one-hot pointers as well and sets QUEUE_DEPTH to 12. Its
placement (chan-4) misses by 13.4 ps, with TNS -0.2 ns, inside the 60 ps that we allow before the
clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - chan-2 (binary pointers)
     - -117.8
     - -130.5
     - not counted
   * - chan-3 (one-hot queue)
     - -66.1
     - -30.8
     - 61 in the report's list
   * - chan-4 (one-hot tracker, depth 12)
     - -13.4
     - -0.2
     - not counted
