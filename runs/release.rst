===========
Release 1.0
===========

Release 1.0 (commit 6b9f8df) hands over the partition of run chan-7 and the top of run top-14, with the views that
``make views`` builds from their final databases (runs/views.rst). ``signoff run --release`` was
run on both, with nothing allowed to stay open.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - command
     - verdict
   * - ``iecc_chan``
     - chan-7 (commit 4a7d4bc), build folder matching this release's stage keys
     - ``signoff run signoff/iecc_chan.toml -j 4 --release``
     - SIGNOFF PASS, 28 checks passed, 6 not applicable
   * - ``iecc``
     - top-14 (``make final-top`` at commit 3c94e49)
     - ``signoff run signoff/iecc.toml -j 5 --release``
     - SIGNOFF FAIL, 27 checks passed; failed ir, electrical and record

The partition's run read::

  figures: ... setup_slack_ns=0.015735 hold_slack_ns=0.006688 power_mw=21.149 ...
  SIGNOFF PASS iecc_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run read::

  FAIL  electrical   7 of 13 items passed, 370 s
          fail slew/func/SS: 9 pins over; worst u_regs/place15560/A 0.427 ns (at most 0.32), ...
  PASS  slack        42 of 42 items passed, 372 s
  FAIL  ir           0 of 2 items passed, 908 s
          fail drop/VDD: 4.4486 % (at most 2.5), 31.1 mV at u_chan0 (33.492, 144.45) [open: tool: ...]
          fail drop/VSS: 4.5734 % (at most 2.5), 32 mV at u_chan7 (531.342, 144.45) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 2928 s
  FAIL  record       15 of 18 items passed, 0 s
          fail cell_area_um2: 9994.2, recorded as 10229 (within 205)
          fail setup_slack_ns: 0.000665, recorded as -0.026972 (within 0.0235)
          fail wire_length_um: 9.4919e+05, recorded as 9.838e+05 (within 1.97e+04)
  SIGNOFF FAIL iecc (not signed off): 27 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The ir and electrical failures are the open items of signoff/pending: the solver's treatment of a
hardened partition's current (a ``tool:`` row) on a grid that the stand-in also finds short, and 9
pins over the slew limit. The record failures compare top-14's figures with those that
runs/signoff.csv held when the release run started, which were top-13h's: top-14 is smaller
(9,994 against 10,229 um2 of cells, 949 against 984 mm of wire) and meets setup (+0.7 ps against
-27.0 ps). The full sign-off run of top-14 that records its own figures ran afterwards (runs
index). The release run was not repeated after the recording, so its record item stands failed.

The top is therefore not signed off. Its release database meets setup and hold in every mode and
corner, DRC, LVS, equivalence, gate-level simulation, the benches, coverage, mutants, crossings
and the clocks check, and the project's clock report passes every clock target but the top's port
registers (runs/top-routing.rst, section Run top-14).

The release 1.1 run (not a release)
===================================

chan-12 and top-23 are one ``make -j 8 -k signoff`` of commit 1fc6a1b from an empty build folder,
each signed off with ``--record``. ``signoff run --release`` on the same databases, with
runs/signoff.csv as those runs wrote it:

- chan-12 (``-j 4``, beside the top's ECO reroute): ``SIGNOFF PASS``, 28 checks passed; not
  applicable: frozen, macros, antenna, rebuilt, levels, faults;
- top-23 (``-j 8``, at commit 31e88a2's pending list, without the stale electrical row):
  ``SIGNOFF FAIL``, 29 checks passed, record among them; failed: ir (3.29% and 3.33% against 2.5%,
  the ``tool:`` row, which ``--release`` does not accept as open); not applicable: frozen, antenna,
  rebuilt, faults.

Flat timing of the same run misses by 18.5 ps in the functional mode at SS (runs/top-routing.rst,
run top-23), so these databases are not declared release 1.1.

The repaired RTL (chan-13, top-24)
==================================

chan-13 and top-24 are one ``make -j 8 -k signoff`` of commit 4df7fea (the flush and spurious-beat
repairs) from an empty build folder, with the partition's tree stage from 81925bb (runs/chan-cts-repair.rst).
chan-13 was signed off with ``--record``, and again on the bench of 3cc8078, which adds the
``flush_race`` and ``stray_beat`` stages; both runs gave ``SIGNOFF PASS`` (27 checks) with the same
figures. ``signoff run signoff/iecc_chan.toml -j 4 --release`` on the same database, beside the
top's repair stage: ``SIGNOFF PASS``, 28 checks passed, record among them; not applicable: frozen,
macros, antenna, rebuilt, levels, faults. The top, top-24, had not reached its sign-off when this
was written (runs/top-routing.rst).

The new minimum budgets (chan-14)
=================================

chan-14 is the partition on the minimum budgets of -35 ps (fabric inputs) and -25 ps (controller
inputs), by ``make`` from an empty build folder (commit f65639f, the ECO stage of c6bc0d1), signed
off with ``--record``. ``signoff run signoff/iecc_chan.toml -j 4 --release`` on the same database,
beside the top's flow, read::

  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=9372.5 wire_length_um=3.7137e+05 power_mw=21.311 period_ns=1.176 setup_slack_ns=0.009253 hold_slack_ns=0.009452 ...
  SIGNOFF PASS iecc_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

chan-14 was built again from an empty build folder on a new machine as the first half of top-29's
``make -k -j 3 signoff`` (commit 605637e). Its sign-off gave the same figures, and ``signoff run
signoff/iecc_chan.toml -j 4 --release`` on that database, beside the top's route, read::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS iecc_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top on it, top-29, misses setup at the partitions' fabric inputs (runs/top-routing.rst, run
top-29), and the partition is being laid out again on the fabric inputs' new maximum budget, so
release 1.1 is not declared.
