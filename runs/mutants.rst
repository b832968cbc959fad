=================
Surviving mutants
=================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic at each
level, and the bench must catch 26 and 14 of them. Both levels pass the bars. The survivors of the
runs of top-12e and chan-7 were answered with tests where one can exist. With the two bench commits
aed3402 and 5bc98cf, ``signoff run signoff/iecc.toml --only design,bench,coverage,mutants`` catches
28 of 30 and 20 of 20 (one more set aside by the tool's rules), and the partition's run catches 30 of
30 and 19 of 20. Coverage stays at 100% of lines and branches at both levels, and the bench keeps its
twelve runs.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - what it changes
     - answer
   * - top
     - iecc_op_send.sv line 60, ``!rmw_merge_sent[s]`` stuck at 1 (slot 1)
     - a read behind an older partial write waits for the merged write to issue instead of only
       for the merge to be sent
     - caught by ``test=partial``: two partial writes, one in each RMW slot, with the scheduler
       holding ``ctl_req_ready`` low for 80 cycles; the reads must reach ``ctl_req`` one and two
       cycles after the second merged write (the mutant gives 7)
   * - top
     - iecc_clock_ctrl.sv line 39, the ``~rst_n`` term of ``en_cache_d`` stuck
     - the cache gate's first edge in a reset comes one edge later when every channel was asleep
     - not caught: the bank still gets at least one reset edge (``mrst_pipe_q`` stays low for edges
       2 to 4 even for a pulse shorter than a cycle), every bank control flop has a synchronous
       reset, and the inputs are quiet then, so no port or register differs. The prover does not
       finish on the flat top
   * - top
     - iecc_clock_mux.sv line 18, pin A1 (scan_clk) of ``u_pclk_mux`` stuck at 1
     - the mux gives ``scan_en + pclk & ~scan_en``, the same as the design while scan_en is low
     - not caught by the bench: a test must raise scan_en, which gate-level simulation holds at 0,
       and in the netlist the pclk flops would then shift their chains. The scan shift simulation
       of the final netlist (``make scan-sim-top``) clocks every chain through this mux
   * - partition
     - iecc_decode.sv line 256, ``!syndrome_valid`` stuck at 1 in ``empty``
     - ``ctl_rsp_ready`` drops for sleep while a lone last read beat is still in the syndrome
       register
     - caught by ``test=sleep``: ``ctl_rsp_ready`` may not fall for sleep while a read is
       unanswered on ``fab_rsp``
   * - partition
     - iecc_read_tracker.sv line 90, bit 29 of ``local_entry & after_sel`` stuck at 1
     - ``ctl_rsp_ready`` is throttled once three reads are outstanding
     - caught by ``test=workload``: each channel must move at least ``window - 8`` beats in the
       2,000-cycle window of full-line hits (the mutant gives 1,777)
   * - partition
     - iecc_decode.sv line 226, ``!result_local`` stuck at 1 in ``old_valid``
     - nothing: ``result_rmw`` and ``result_local`` are loaded together from one ``track_kind`` and
       are never both set after a reset
     - equivalent, so no test can catch it

The new checks drive neither scan_en nor scan_in and judge only port timing after reset, so they
hold on the gate-level netlists too; gate-level simulation itself runs in the next full sign-off.
