======================================
Hand-off views from top-13h and chan-7
======================================

``make views`` writes what chip integration receives into ``build/views/iecc`` and
``build/views/iecc_chan``: the GDS, a LEF abstract, Liberty at SS, TT and FF, the netlist, the SPEF,
the SDC of both modes, and a manifest (``manifest.rst``) that names each file with the database and
run it came from, its corner and its sha256. The partition's LEF and Liberty are the ones of its
abstract stage (``flow/write_abstract.tcl``), which the top's flow and sign-off already read. The
top's are written by ``flow/write_top_views.tcl``, one openroad session per corner. Each session
loads that corner's cells, the SRAMs' typical view and the partition's Liberty of the same corner,
and reads ``constraints/iecc.func.sdc`` with ``set_driving_cell`` turned into a no-op, so that no arc
carries the BUFx4 stand-in on the clock port. ``make check-views`` then holds both levels' views to
their routed layouts (``scripts/check_views.py``).

Both targets were run at commit 18c9c8b on the final databases of top-13h and chan-7, linked into
the build folder with their stage keys. The keys were brought to the checkout's hashes with their
dates kept: the only input that changed since top-13b's global route is a comment block in
``flow/iecc/global_route_stage.tcl`` (c883da9), so make ran the views' own rules and nothing
upstream::

  make views VIEWS_TOP_RUN=top-13h VIEWS_CHAN_RUN=chan-7     # 1 min 35 s
  make -k check-views                                        # 3 min, both levels

``write_timing_model`` is no burden on the full top. A session (read, timing model and LEF at SS)
takes 35 s of wall time and 1.4 GB at four threads, and a second session wrote the same LEF and
Liberty byte for byte. OpenSTA searches forward from one input at a time and visits only the
endpoints it reaches, and the top has 2,633 inputs (clocks included) and 2,622 outputs. The top's
views have 2,591 setup, 2,589 hold and 2,622 clock-to-output arcs, and no combinational arc from an
input to an output.

Parasitics
==========

One SPEF serves all three corners at each level. It is the flow's final extraction (OpenRCX with the
kit's ``rcx_patterns.rules``, the only rules ASAP7 has), and sign-off's own SS, TT and FF
extractions of top-13h are one identical file that differs from ``final.spef`` only in the date of
its header (4 bytes, and 5 for chan-7). The corners differ in the cells' Liberty alone.

Supply pins of the top
======================

The top's grid has no block pins (the partition's grid does, ``-pins M5``), and
``write_abstract_lef`` then writes the whole supply net as the pin, rails and via stacks included.
The view script makes a pin of each supply net's M7 straps, in its own session only, so the top's
supply pins are the straps where the bump array lands.

.. list-table::
   :header-rows: 1

   * - top LEF
     - before
     - after
   * - VDD pin
     - every special wire of the net, M1 to M7 with via arrays (86,270 lines)
     - 102 M7 straps
   * - VSS pin
     - the same for VSS
     - 103 M7 straps
   * - file
     - 8.6 MB
     - 0.86 MB

Check
=====

The LEF part reads the GDS's labelled pin shapes and compares every signal pin (name, layer,
rectangle) within 1 nm, the pin sides, the supply pins (on the routing limit and drawn there in the
GDS) and the obstructions (over every drawn shape up to the limit, nothing above). Both levels pass::

  signal pins: 5255 in the LEF, 5255 in the GDS, 0 differ
  ctl_*         2544 on S (M3)
  fab_*         2552 on N (M3)
  *              159 on W (M4, M6)
  supply VDD: 102 rectangles on M7, all drawn in the GDS
  supply VSS: 103 rectangles on M7, all drawn in the GDS
  obstructions cover the drawn metal of M1 to M7, nothing above (also on LVTN, LVTP, RVTN, RVTP)

The Liberty part times the routed database in an openroad session of its own at each corner, with
its own list of libraries (the kit's cells of that corner, the SRAMs' typical view and the
partition's hand-off Liberty), and under the timing model's conditions: no input driver, no derate,
no uncertainty, a zero delay on the port's own clock, and for outputs a load of 4 fF (2.5 fF in the
partition) set ahead of the SPEF. It compares each port's setup and hold constraints within 1 ps and
its clock-to-output delay within 2 ps. The table gives the top's rise edge as view and routed
figures in ps, and the fall edges agree the same way (``build/views/check/iecc.rpt``). No port
path of the top passes through an SRAM (0 at every corner, counted over all inputs and outputs),
so no figure of the top's view rests on the SRAMs' typical-only model. The figures marked
"partition view" rest on the partition's Liberty abstract and are estimates of the flat timing.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS
     - TT
     - FF
     - path at SS
   * - ``fab_req_valid[0]``
     - setup
     - -356.9 / -356.9
     - -289.1 / -289.1
     - -248.4 / -248.4
     - clock control enable flop
   * - ``fab_req_valid[0]``
     - hold
     - 451.2 / 451.2
     - 365.7 / 365.7
     - 321.0 / 321.0
     - clock control
   * - ``fab_req_valid[1]``
     - setup
     - -176.8 / -176.8
     - -171.0 / -171.0
     - -163.0 / -163.0
     - clock control enable flop, behind the repair's hold buffers
   * - ``fab_req_valid[1]``
     - hold
     - 410.2 / 410.2
     - 341.8 / 341.8
     - 302.5 / 302.5
     - partition view
   * - ``fab_rsp_ready[4]``
     - setup
     - -199.2 / -199.2
     - -180.6 / -180.6
     - -164.2 / -164.2
     - partition view
   * - ``fab_rsp_ready[4]``
     - hold
     - 505.6 / 505.6
     - 409.9 / 409.9
     - 352.5 / 352.5
     - partition view
   * - ``ctl_rsp_rdata[0]``
     - setup
     - -356.5 / -356.5
     - -306.1 / -306.1
     - -275.9 / -275.9
     - partition view
   * - ``ctl_rsp_rdata[0]``
     - hold
     - 443.1 / 443.1
     - 366.4 / 366.4
     - 321.8 / 321.8
     - partition view
   * - ``ctl_wake[3]``
     - setup
     - -403.0 / -403.0
     - -307.5 / -307.5
     - -252.6 / -252.6
     - clock control enable flop
   * - ``ctl_wake[3]``
     - hold
     - 526.8 / 526.8
     - 392.9 / 392.9
     - 321.2 / 321.2
     - clock control
   * - ``paddr[2]``
     - setup
     - -436.4 / -436.4
     - -337.2 / -337.2
     - -274.5 / -274.5
     - APB slave (pclk)
   * - ``paddr[2]``
     - hold
     - 494.8 / 494.8
     - 374.8 / 374.8
     - 302.1 / 302.1
     - APB slave (pclk)
   * - ``fab_rsp_valid[0]``
     - clock to output
     - 1046.4 / 1049.0 (fails)
     - 784.1 / 785.8
     - 633.2 / 634.6
     - port reset synchronizer's gating
   * - ``ctl_req_valid[0]``
     - clock to output
     - 1243.4 / 1244.1
     - 912.2 / 912.7
     - 722.7 / 723.2
     - port reset synchronizer's gating
   * - ``prdata[0]``
     - clock to output
     - 1144.6 / 1146.5
     - 816.4 / 817.7
     - 622.6 / 623.6
     - APB slave (pclk)

Setup and hold agree to 0.1 ps at every corner, at both levels. The check fails on the
clock-to-output arcs, which are always short of the routed arrival::

  slow   fab_rsp_valid[0]       clock_to_output  rise    1046.4    1049.0   -2.5  -  FAIL
  check_views iecc: FAIL (2 failed)
  slow   cb_op_valid            clock_to_output  rise     318.6     325.9   -7.3  -  FAIL
  check_views iecc_chan: FAIL (8 failed)

``write_timing_model`` left the output net out of these tables. In the partition, the view of
``cb_op_valid`` gives 314.7 ps at 1.44 fF, while the routed arrival with no external load at all is
316.9 ps. Read at the external load alone, the views were 0.4 to 2.5 ps short at the top, where the
port buffers sit at the pins, and 1.4 to 7.3 ps short in the partition, whose cache-side outputs run
across to the channel edge. The writers have been fixed since (section Clock-to-output tables).

A second limit is not a mismatch of the check: a view has one clock-to-output delay per edge, which
a timer takes for hold as well. At the top the routed minimum arrival lies well below it, for
example 862.2 ps against 1243.4 ps for ``ctl_req_valid[0]`` at SS and 530.5 ps against 722.7 ps at
FF (``fab_rsp_valid[0]``: 913.4 against 1046.4 at SS, 548.7 against 633.2 at FF), so a hold check
behind the top's outputs at the next level is optimistic by up to 381 ps. With the receiving
registers at the block's mean insertion, as the integration notes require, those paths still meet
hold (530.5 ps of minimum arrival at FF against at most 479.9 ps of insertion in top-13h's clock
report), but the views cannot show it.

Bad inputs
==========

The check was run on two faulty copies of the top's views (``build/views/fault``). With
``fab_req_valid[0]`` moved 0.5 um east in the LEF it fails on that pin alone in the LEF part::

  FAIL pin fab_req_valid[0]: LEF [('M3', (10796, 288600, 10814, 288900))] against GDS [('M3', (10296, 288600, 10314, 288900))]

With the slow view in place of the fast one, as a session with both corners loaded would write it,
it fails on the Liberty header and on every compared arc at FF (33 failures), for example::

  FAIL iecc_fast.lib: nom_voltage and nom_temperature {'nom_temperature': 100.0, 'nom_voltage': 0.63} are not the FF kit's {'nom_temperature': 0.0, 'nom_voltage': 0.77}
  fast   fab_req_valid[0]       hold             rise     451.2     321.0  130.2  partition view  FAIL
  fast   ctl_req_valid[0]       clock_to_output  rise    1243.4     723.2  520.2  -  FAIL

Not checked
===========

- Only the ports in mk/views.mk (nine at the top, six in the partition) are compared, not all 5,255.
  The clock-to-output arcs of all 612 partition outputs were compared once by hand (section
  Clock-to-output tables).
- There is no Liberty of the shift mode; its timing is in the shift SDC only.
- The SDCs are the committed ones and source ``/opt/signoff/sdc.tcl`` for the port budgets at the
  mean clock arrival, so a reader without that file cannot read them as they are.
- The partition's Liberty lists VDD and VSS as plain input pins, and both LEFs carry obstructions on
  the threshold-voltage layers (LVTN, LVTP, RVTN, RVTP) as well as the metals. Neither was changed,
  since the partition's views feed the top's floorplan key and a change would rebuild the top.
- The GDS, netlist and SPEF are copies of the final database's files and are not checked here; DRC,
  LVS and the extraction are sign-off's, on the same files.

Views of release 1.0
====================

The views of release 1.0 come from run top-14 and chan-7 (``make views VIEWS_TOP_RUN=top-14
VIEWS_CHAN_RUN=chan-7``, 4 minutes, both levels), in the build folder of top-14, whose stage keys
were brought up to date by hand after the repair stage's constraints changed while that build ran
(the stage ran with the new content). ``make -k check-views`` on them finds the same misses as on
top-13h and nothing new::

  check_views iecc: FAIL (3 failed)
    slow   fab_rsp_valid[0]       clock_to_output  rise     883.8     886.3   -2.5  -  FAIL
    slow   fab_rsp_valid[0]       clock_to_output  fall     871.5     873.6   -2.1  -  FAIL
    slow   prdata[0]              clock_to_output  rise     969.5     971.6   -2.0  -  FAIL
  check_views iecc_chan: FAIL (8 failed)

Every pin of both LEFs matches the GDS, and the setup and hold arcs match the routed timing within
0.1 ps at each corner.

Clock-to-output tables
======================

Cause
-----

``write_timing_model`` (OpenSTA, ``search/MakeTimingModel.cc``, ``makeGateModelTable``) starts an
output's table from the arrival at the port with no load on it. For each load of the driving cell's
own table it adds the cell's delay at that load and takes off the cell's delay at the capacitance of
the output net, which it also writes as the output pin's capacitance. Looked up at the external load
alone, as the check does, the table leaves the net out. OpenSTA at the next level adds an output
pin's capacitance to the load it looks up, so the top's own timing got the capacitance back, but not
the net's resistance. On the routed partition we compared all 612 timed outputs both ways at 2.5 fF.
Read at the external load, the view was up to 22.5 ps short (``ctl_rsp_ready`` at SS, a 6.4 fF net).
Read as OpenSTA reads it one level up, it was at most 5.0 ps short (``scan_out[3]`` at FF), and
within 1.8 ps on every other output. In a netlist one level up, OpenSTA gave ``cb_op_valid``
325.6 ps at 2.5 fF from the old view, against 325.9 ps routed, where the check read 318.6 ps. So
the top's sign-off carried much less than the check showed, but a long output net was still
optimistic there.

Fix
---

Both writers now source ``flow/output_tables.tcl`` after ``write_timing_model``. It reads the view
back, sets each load of the output tables on every output port (ten loads from 1.44 to 737 fF in the
routed partition, eleven at the top), times the design again and writes the arrival and slew at each
port into every clock-to-output table. The output pins get a capacitance of 0, so that the net is
counted once, inside the table, whatever a reader does with an output pin's capacitance. Input pins,
setup and hold arcs and the LEF are not touched.

The output nets must be read again after each load is set, because OpenSTA keeps a net's reduced
parasitics when the load on its port changes after they were read. On the placed partition,
``cb_op_valid`` stayed at 147.9 ps (its SDC load of 8 fF) for every load from 0 to 5.76 fF set after
``read_spef``, and went to 119.9 to 140.3 ps only once the SPEF was read again. Reading the whole
routed SPEF ten times took a partition session from 81 s to about 7 minutes. The script therefore
cuts a SPEF of the 612 output nets alone and reads it over the full one, which leaves every other
net as it was. At the last load it times the outputs again from the full SPEF and stops if any
figure differs by more than 0.01 ps. Both ways wrote the same Liberty byte for byte, at all three
corners of the routed partition and of the placed top. The early views, written from the placed
partition, run ``estimate_parasitics -placement`` again after each load instead, and came within
0.03 ps of the SPEF's tables on the same placement.

The script stops on an output that it cannot time this way: one reached from two clocks, a
combinational or falling-edge arc, a scalar table, or a clock that does not rise at 0. It was seen
to stop on two bad inputs. One was a copy of the partition's slow view with the arc of
``cb_op_valid`` turned into ``falling_edge``, the other a SPEF whose internal nets had twice the
capacitance of the one read before the model::

  Error: bad.tcl, 7 .../falling_edge.lib: output cb_op_valid has a falling_edge arc, which this rewrite does not time
  Error: mismatch.tcl, 13 output cb_fill_data[0]: cell_rise 433.077911 with the output nets read alone, 460.658630 from the full SPEF

Results
-------

The routed partition is the current build's final database (``final.key`` a0b367cd), copied with its
stage keys into this checkout's build folder. ``make check-views`` compares the six ports of
mk/views.mk. Before the fix::

  slow   fab_rsp_valid          clock_to_output  rise     414.8     417.7   -2.8  -  FAIL
  slow   cb_op_valid            clock_to_output  rise     318.6     325.9   -7.3  -  FAIL
  check_views iecc_chan: FAIL (8 failed)

and after it::

  slow   fab_rsp_valid          clock_to_output  rise     417.6     417.7   -0.1  -
  slow   cb_op_valid            clock_to_output  rise     325.9     325.9   -0.0  -
  check_views iecc_chan: PASS (0 failed)

The placed databases are copies of the current build's placed partition and placed top, with their
placement parasitics written to a SPEF (``estimate_parasitics -placement -spef_file``), so that
writer and check read the same parasitics. The placed top's nets are not yet repaired (its
``fab_rsp_valid[0]`` arrives at 38.4 ns), so only the differences between view and timer count
there. The table gives the worst clock-to-output difference (view less routed arrival) over SS, TT
and FF at the check's load (2.5 fF in the partition, 4 fF at the top).

.. list-table::
   :header-rows: 1

   * - database
     - ports compared
     - before
     - after
   * - routed partition
     - six (``make check-views``)
     - -7.3 ps (``cb_op_valid``, SS), 8 arcs over 2 ps
     - -0.1 ps, none over
   * - routed partition
     - all 612 outputs, by hand
     - -22.5 ps (``ctl_rsp_ready``, SS), 740 of 1,224 arcs over 2 ps at SS
     - -0.3 ps (``scan_out[3]``, SS), none over
   * - routed partition, read as OpenSTA reads it one level up
     - all 612 outputs, by hand
     - -5.0 ps (``scan_out[3]``, FF), 2 arcs over 2 ps at each corner
     - as above, since the pins have no capacitance
   * - placed partition
     - six
     - -7.0 ps (``cb_op_valid``, SS), 6 arcs over 2 ps
     - -0.1 ps, none over
   * - placed partition
     - 608 outputs (``scan_out`` left out), by hand
     - -33.5 ps (``fab_rsp_status[1]``, SS, a 9.6 fF net)
     - -0.1 ps, none over
   * - placed top, Liberty part only
     - nine
     - -3.4 ps (``fab_rsp_valid[0]``, SS), 3 arcs over 2 ps
     - -0.1 ps, none over
   * - routed top
     - not run
     - not run
     - not run

The setup and hold arcs did not change, and the LEF part of the check passes on the routed partition
as before (1,200 pins, 0 differ). A partition session at SS went from 81 s to 150 s, at 1.3 GB, and
``make`` of the partition's views, its clock latency and the check took 10 minutes at four threads.
On the placed top a session went from 47 s to 141 s, at 1.1 GB.

What was run and what was not
-----------------------------

We ran, at four threads::

  make -o build/iecc_chan/final.odb -o build/iecc_chan/final.key FLOW_CORES=4 build/views/check/iecc_chan.rpt

which wrote the partition's views in the abstract stage's recipe and ran the check. The case before
the fix is the unchanged ``flow/write_abstract.tcl`` run by hand on the same files into a folder of
its own, and ``scripts/check_views.py`` with the arguments of mk/views.mk. The comparisons over all
outputs call the same check with every output port listed. On the placed top, the old and new
``flow/write_top_views.tcl`` were run at each corner with the new partition views, and only the
Liberty part of the check was run by hand, since the placed top has no GDS.

The top has no routed database yet, so ``make views`` and ``make check-views`` have not been run on
the top with the new writer, and its views are not checked against a routed top. The top's flow has
not been run on the new partition views either. Against what the top read from the old views, the
new ones are later by up to 5.0 ps at 2.5 fF (at most 1.8 ps on all but ``scan_out[3]``), so the
top's timing behind the partition outputs will move a little. The hold limit of a single
clock-to-output table per edge, described above, is unchanged.

Input check tables
==================

Cause
-----

Flat timing of top-23 with chan-12 missed setup at SS by 18.5 ps behind ``fab_rsp_ready[1]``, where
the top's sign-off, reading the partition's slow view, passed the same pin at +11.5 ps. The view's
setup at ``fab_rsp_ready`` was a scalar 234.2 ps. ``write_timing_model`` times each input check
with no derate and at an ideal edge on the port, and writes one value per edge. The next level adds
its own 5% derate to its path up to the pin, but not to the partition's path behind it, and a slow
edge at the pin costs nothing. On chan-12 the derates were worth about 30 ps of that pin's setup and
the 61 ps edge that the top delivered another 17.5 ps (runs/top-routing.rst, run top-23).

Fix
---

Both view writers now source ``flow/input_tables.tcl`` after ``write_timing_model`` and ahead of
the output tables. It gives every input a zero delay on its own clock, takes off the uncertainty,
keeps the constraints' derates, and sets each of six transitions (5, 20, 40, 80, 160 and 320 ps) on
every input in turn. A setup check is the period less the port's own setup slack, and a hold check
the negative of its hold slack. Each scalar becomes a table over ``constrained_pin_transition``.
Before writing, the script times the same at an ideal edge without derates and stops if any check
differs from the model's scalar by more than 1 ps. That holds within 0.003 ps on both levels. The
top's ``mrst_n`` and ``presetn`` keep the model's arcs, because their bounds are
``set_max_delay -ignore_clock_latency`` and have no form in Liberty (the timer put 595.7 ps on
``mrst_n`` where the model has 113.3 ps). A session takes about 2.5 minutes at either level on the
routed databases.

``scripts/check_views.tcl`` times the input checks of the compared ports with the derates and at one
point of the tables (``--transition 40`` in mk/views.mk), and the outputs without derates, as the
writers do. It searches paths one port at a time, where the writer reads the port's slack, so it is
a second way to the same figure.

Results
-------

chan-13's final database, at SS (view and routed figures in ps from ``scripts/check_views.py`` with
the arguments of mk/views.mk). Against the views that chan-13 shipped with, the check fails on 45
arcs::

  slow   fab_req_valid          setup            rise      70.2     105.7  -35.5  -  FAIL
  slow   fab_rsp_ready          setup            rise     222.2     260.3  -38.1  -  FAIL
  slow   fab_rsp_ready          hold             rise      71.7      79.0   -7.3  -  FAIL
  slow   cb_res_valid           setup            rise     290.2     335.5  -45.3  -  FAIL
  check_views iecc_chan: FAIL (45 failed)

and on the rewritten ones it passes::

  slow   fab_rsp_ready          setup            rise     260.3     260.3   -0.0  -
  slow   fab_rsp_ready          hold             rise      79.0      79.0   -0.0  -
  check_views iecc_chan: PASS (0 failed)

The setup table at ``fab_rsp_ready`` (rise) reads 252.0, 256.3, 260.3, 268.2, 280.5 and 302.7 ps
at the six transitions, so 264.3 ps at 60 ps, against the model's 222.2 ps. Hold there goes from
71.7 ps to 86.6 ps at 5 ps and falls with the edge (60.6 ps at 160 ps). Two sessions of the
writer on the same files gave the same Liberty byte for byte at each corner.

On top-24's final database with chan-13's new views, the top's own views pass the check too
(``check_views iecc: PASS``, 9 ports at three corners). Sign-off's slack check on top-24 with
chan-13's new views (``signoff run signoff/iecc.toml --only slack``, a scratch checkout whose
build folder links top-24's final files and the new views) now finds the miss that flat timing
finds, where top-24's full sign-off on the old views passed at +7.7 ps::

  FAIL  slack        41 of 42 items passed, 358 s
          fail setup/func/SS: -0.024615 ns (at least 0), fab_rsp_ready[7] to u_chan7/fab_rsp_ready; 22 of 24528 endpoints miss, by 0.3297 ns in all

The path is the port buffer ``input2581`` (BUFx3 LVT) driving 14.2 fF at 63.7 ps, with 265.0 ps
of library setup time at the partition's pin. Hold stays at +10.1 ps. The top's flow had placed
and repaired top-24 against the old views, so this miss is the top's to close in a new run on
the rewritten views (top-25).
