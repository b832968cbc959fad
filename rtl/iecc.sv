// Top level of the in-band ECC engine: eight channel partitions, their cache banks, the
// APB register block and the clock control. The partitions and banks run on nine regional
// gates fed from the root mux, while the register file, the clock control and the
// configuration, error and reset pipelines stay on the ungated clock.
module iecc (
  input  logic          mclk,
  input  logic          pclk,
  input  logic          scan_clk,
  input  logic          mrst_n,
  input  logic          presetn,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  input  logic [7:0]    fab_req_valid,
  output logic [7:0]    fab_req_ready,
  input  logic [319:0]  fab_req_addr,
  input  logic [7:0]    fab_req_write,
  input  logic [1023:0] fab_req_wdata,
  input  logic [127:0]  fab_req_wstrb,
  output logic [7:0]    fab_rsp_valid,
  input  logic [7:0]    fab_rsp_ready,
  output logic [1023:0] fab_rsp_rdata,
  output logic [15:0]   fab_rsp_status,

  output logic [7:0]    ctl_req_valid,
  input  logic [7:0]    ctl_req_ready,
  output logic [319:0]  ctl_req_addr,
  output logic [7:0]    ctl_req_write,
  output logic [1023:0] ctl_req_wdata,
  output logic [127:0]  ctl_req_wstrb,
  input  logic [7:0]    ctl_rsp_valid,
  output logic [7:0]    ctl_rsp_ready,
  input  logic [1023:0] ctl_rsp_rdata,
  input  logic [7:0]    ctl_wake
);

  // Clocks and resets
  logic              core_clk;
  logic              apb_clk;
  logic              mrst_sync_n;
  logic              prst_sync_n;
  logic              mrst_pclk_n;
  logic              mrst_pipe_q;
  logic [7:0]        port_rst_n;
  logic [7:0]        chan_enable;
  logic              cache_enable;
  logic [7:0]        chan_clk;
  logic              cache_clk;

  // Partition ports before reset gating
  logic [7:0]        chan_fab_req_ready;
  logic [7:0]        chan_fab_rsp_valid;
  logic [7:0]        chan_ctl_req_valid;
  logic [7:0]        chan_ctl_rsp_ready;
  logic [7:0][3:0]   chan_scan_out;

  // Partition to bank
  logic [7:0]        cb_op_valid;
  logic [7:0]        cb_op_ready;
  logic [7:0]        cb_op_kind;
  logic [7:0][4:0]   cb_op_set;
  logic [7:0][22:0]  cb_op_tag;
  logic [7:0][1:0]   cb_op_word;
  logic [7:0]        cb_op_half;
  logic [7:0][63:0]  cb_op_check;
  logic [7:0][7:0]   cb_op_mask;
  logic [7:0][4:0]   cb_op_id;
  logic [7:0]        cb_res_valid;
  logic [7:0][4:0]   cb_res_id;
  logic [7:0]        cb_res_hit;
  logic [7:0][63:0]  cb_res_check;
  logic [7:0]        cb_fill_valid;
  logic [7:0][127:0] cb_fill_data;
  logic [7:0]        cb_mem_valid;
  logic [7:0]        cb_mem_ready;
  logic [7:0]        cb_mem_write;
  logic [7:0][4:0]   cb_mem_set;
  logic [7:0][22:0]  cb_mem_tag;
  logic [7:0][1:0]   cb_mem_word;
  logic [7:0][127:0] cb_mem_wdata;
  logic [7:0]        cb_mem_busy;

  // Register file, configuration and error pipelines
  logic              req;
  logic [5:0]        req_addr;
  logic              req_write;
  logic [31:0]       req_wdata;
  logic              ack;
  logic [31:0]       ack_rdata;
  logic              ack_error;
  logic [7:0]        regs_enable;
  logic [7:0][27:0]  regs_base;
  logic [7:0]        cfg_enable_q;
  logic [7:0][27:0]  cfg_base_q;
  logic [7:0]        err_corr;
  logic [7:0]        err_uncorr;
  logic [7:0]        err_addr;
  logic [7:0]        err_fail_valid;
  logic [7:0][1:0]   err_fail_kind;
  logic [7:0][39:0]  err_fail_addr;
  logic [7:0]        err_spurious;
  logic [7:0]        err_corr_q;
  logic [7:0]        err_uncorr_q;
  logic [7:0]        err_addr_q;
  logic [7:0]        err_fail_valid_q;
  logic [7:0][1:0]   err_fail_kind_q;
  logic [7:0][39:0]  err_fail_addr_q;
  logic [7:0]        err_spurious_q;

  // Power management and flush
  logic [7:0]        pm_sleep_req;
  logic [7:0]        pm_flush_req;
  logic [7:0]        pm_idle;
  logic [7:0]        pm_drained;
  logic [7:0]        asleep;
  logic [7:0]        flush_pending;
  logic [7:0]        flush_start;
  logic [7:0]        flush_busy;
  logic [7:0]        any_valid;

  // Root clock muxes
  iecc_clock_mux u_mclk_mux (
    .clk_a   (mclk),
    .clk_b   (scan_clk),
    .select  (scan_en),
    .clk_out (core_clk)
  );

  iecc_clock_mux u_pclk_mux (
    .clk_a   (pclk),
    .clk_b   (scan_clk),
    .select  (scan_en),
    .clk_out (apb_clk)
  );

  // Reset synchronizers
  iecc_reset_sync u_mrst_sync (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (mrst_sync_n)
  );

  iecc_reset_sync u_prst_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (scan_en),
    .rst_out_n (prst_sync_n)
  );

  // The APB side learns of an mclk reset from the mclk synchronizer's output, so it sees the
  // assertion at once and the release only after the mclk side is out of reset.
  iecc_reset_sync u_mrst_pclk_sync (
    .clk       (apb_clk),
    .rst_in_n  (mrst_sync_n),
    .test_mode (scan_en),
    .rst_out_n (mrst_pclk_n)
  );

  // Port gating synchronizers
  // One per channel, placed beside that channel's ports, so the gating AND does not wait
  // for a reset net from the far strip. Each may release one cycle apart from u_mrst_sync,
  // which is harmless because the partitions leave reset one cycle after u_mrst_sync and
  // hold their reset values at the ports until then.
  iecc_reset_sync u_port_rst_sync0 (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (port_rst_n[0])
  );

  iecc_reset_sync u_port_rst_sync1 (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (port_rst_n[1])
  );

  iecc_reset_sync u_port_rst_sync2 (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (port_rst_n[2])
  );

  iecc_reset_sync u_port_rst_sync3 (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (port_rst_n[3])
  );

  iecc_reset_sync u_port_rst_sync4 (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (port_rst_n[4])
  );

  iecc_reset_sync u_port_rst_sync5 (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (port_rst_n[5])
  );

  iecc_reset_sync u_port_rst_sync6 (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (port_rst_n[6])
  );

  iecc_reset_sync u_port_rst_sync7 (
    .clk       (core_clk),
    .rst_in_n  (mrst_n),
    .test_mode (scan_en),
    .rst_out_n (port_rst_n[7])
  );

  // Reset pipeline
  // One register between the synchronizer and the synchronous resets of the whole block, so
  // that the reset tree starts from a clean mclk edge and has a full cycle to fan out.
  always_ff @(posedge core_clk) begin
    mrst_pipe_q <= mrst_sync_n;
  end

  // Clock control
  iecc_clock_ctrl u_clock_ctrl (
    .clk           (core_clk),
    .rst_n         (mrst_pipe_q),
    .ctl_wake      (ctl_wake),
    .fab_req_valid (fab_req_valid),
    .flush_pending (flush_pending),
    .pm_idle       (pm_idle),
    .mem_busy      (cb_mem_busy),
    .chan_enable   (chan_enable),
    .cache_enable  (cache_enable),
    .pm_sleep_req  (pm_sleep_req),
    .pm_flush_req  (pm_flush_req),
    .asleep        (asleep)
  );

  // Regional clock gates
  iecc_clock_gate u_gate_chan0 (
    .clk         (core_clk),
    .enable      (chan_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[0])
  );

  iecc_clock_gate u_gate_chan1 (
    .clk         (core_clk),
    .enable      (chan_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[1])
  );

  iecc_clock_gate u_gate_chan2 (
    .clk         (core_clk),
    .enable      (chan_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[2])
  );

  iecc_clock_gate u_gate_chan3 (
    .clk         (core_clk),
    .enable      (chan_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[3])
  );

  iecc_clock_gate u_gate_chan4 (
    .clk         (core_clk),
    .enable      (chan_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[4])
  );

  iecc_clock_gate u_gate_chan5 (
    .clk         (core_clk),
    .enable      (chan_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[5])
  );

  iecc_clock_gate u_gate_chan6 (
    .clk         (core_clk),
    .enable      (chan_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[6])
  );

  iecc_clock_gate u_gate_chan7 (
    .clk         (core_clk),
    .enable      (chan_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (chan_clk[7])
  );

  iecc_clock_gate u_gate_cache (
    .clk         (core_clk),
    .enable      (cache_enable),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  // APB slave and register file
  iecc_apb u_apb (
    .clk        (apb_clk),
    .rst_n      (prst_sync_n),
    .mclk_rst_n (mrst_pclk_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error)
  );

  iecc_regs u_regs (
    .clk            (core_clk),
    .rst_n          (mrst_pipe_q),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .chan_enable    (regs_enable),
    .chan_base      (regs_base),
    .err_corr       (err_corr_q),
    .err_uncorr     (err_uncorr_q),
    .err_addr       (err_addr_q),
    .err_fail_valid (err_fail_valid_q),
    .err_fail_kind  (err_fail_kind_q),
    .err_fail_addr  (err_fail_addr_q),
    .err_spurious   (err_spurious_q),
    .asleep         (asleep),
    .any_valid      (any_valid),
    .mem_busy       (cb_mem_busy),
    .pm_drained     (pm_drained),
    .flush_busy     (flush_busy),
    .flush_pending  (flush_pending),
    .flush_start    (flush_start)
  );

  // Configuration and error pipelines
  // Pure copies with no reset: the partitions are held in reset for longer than one cycle.
  always_ff @(posedge core_clk) begin
    cfg_enable_q <= regs_enable;
    cfg_base_q <= regs_base;
  end

  always_ff @(posedge core_clk) begin
    err_corr_q <= err_corr;
    err_uncorr_q <= err_uncorr;
    err_addr_q <= err_addr;
    err_fail_valid_q <= err_fail_valid;
    err_fail_kind_q <= err_fail_kind;
    err_fail_addr_q <= err_fail_addr;
    err_spurious_q <= err_spurious;
  end

  // Channel partitions
  iecc_chan u_chan0 (
    .clk            (chan_clk[0]),
    .rst_n          (mrst_pipe_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*0 +: 4]),
    .scan_out       (chan_scan_out[0]),
    .fab_req_valid  (fab_req_valid[0]),
    .fab_req_ready  (chan_fab_req_ready[0]),
    .fab_req_addr   (fab_req_addr[40*0 +: 40]),
    .fab_req_write  (fab_req_write[0]),
    .fab_req_wdata  (fab_req_wdata[128*0 +: 128]),
    .fab_req_wstrb  (fab_req_wstrb[16*0 +: 16]),
    .fab_rsp_valid  (chan_fab_rsp_valid[0]),
    .fab_rsp_ready  (fab_rsp_ready[0]),
    .fab_rsp_rdata  (fab_rsp_rdata[128*0 +: 128]),
    .fab_rsp_status (fab_rsp_status[2*0 +: 2]),
    .ctl_req_valid  (chan_ctl_req_valid[0]),
    .ctl_req_ready  (ctl_req_ready[0]),
    .ctl_req_addr   (ctl_req_addr[40*0 +: 40]),
    .ctl_req_write  (ctl_req_write[0]),
    .ctl_req_wdata  (ctl_req_wdata[128*0 +: 128]),
    .ctl_req_wstrb  (ctl_req_wstrb[16*0 +: 16]),
    .ctl_rsp_valid  (ctl_rsp_valid[0]),
    .ctl_rsp_ready  (chan_ctl_rsp_ready[0]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[128*0 +: 128]),
    .cb_op_valid    (cb_op_valid[0]),
    .cb_op_ready    (cb_op_ready[0]),
    .cb_op_kind     (cb_op_kind[0]),
    .cb_op_set      (cb_op_set[0]),
    .cb_op_tag      (cb_op_tag[0]),
    .cb_op_word     (cb_op_word[0]),
    .cb_op_half     (cb_op_half[0]),
    .cb_op_check    (cb_op_check[0]),
    .cb_op_mask     (cb_op_mask[0]),
    .cb_op_id       (cb_op_id[0]),
    .cb_res_valid   (cb_res_valid[0]),
    .cb_res_id      (cb_res_id[0]),
    .cb_res_hit     (cb_res_hit[0]),
    .cb_res_check   (cb_res_check[0]),
    .cb_fill_valid  (cb_fill_valid[0]),
    .cb_fill_data   (cb_fill_data[0]),
    .cb_mem_valid   (cb_mem_valid[0]),
    .cb_mem_ready   (cb_mem_ready[0]),
    .cb_mem_write   (cb_mem_write[0]),
    .cb_mem_set     (cb_mem_set[0]),
    .cb_mem_tag     (cb_mem_tag[0]),
    .cb_mem_word    (cb_mem_word[0]),
    .cb_mem_wdata   (cb_mem_wdata[0]),
    .cb_mem_busy    (cb_mem_busy[0]),
    .cfg_enable     (cfg_enable_q[0]),
    .cfg_base       (cfg_base_q[0]),
    .err_corr       (err_corr[0]),
    .err_uncorr     (err_uncorr[0]),
    .err_addr       (err_addr[0]),
    .err_fail_valid (err_fail_valid[0]),
    .err_fail_kind  (err_fail_kind[0]),
    .err_fail_addr  (err_fail_addr[0]),
    .err_spurious   (err_spurious[0]),
    .pm_sleep_req   (pm_sleep_req[0]),
    .pm_flush_req   (pm_flush_req[0]),
    .pm_idle        (pm_idle[0]),
    .pm_drained     (pm_drained[0])
  );

  iecc_chan u_chan1 (
    .clk            (chan_clk[1]),
    .rst_n          (mrst_pipe_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*1 +: 4]),
    .scan_out       (chan_scan_out[1]),
    .fab_req_valid  (fab_req_valid[1]),
    .fab_req_ready  (chan_fab_req_ready[1]),
    .fab_req_addr   (fab_req_addr[40*1 +: 40]),
    .fab_req_write  (fab_req_write[1]),
    .fab_req_wdata  (fab_req_wdata[128*1 +: 128]),
    .fab_req_wstrb  (fab_req_wstrb[16*1 +: 16]),
    .fab_rsp_valid  (chan_fab_rsp_valid[1]),
    .fab_rsp_ready  (fab_rsp_ready[1]),
    .fab_rsp_rdata  (fab_rsp_rdata[128*1 +: 128]),
    .fab_rsp_status (fab_rsp_status[2*1 +: 2]),
    .ctl_req_valid  (chan_ctl_req_valid[1]),
    .ctl_req_ready  (ctl_req_ready[1]),
    .ctl_req_addr   (ctl_req_addr[40*1 +: 40]),
    .ctl_req_write  (ctl_req_write[1]),
    .ctl_req_wdata  (ctl_req_wdata[128*1 +: 128]),
    .ctl_req_wstrb  (ctl_req_wstrb[16*1 +: 16]),
    .ctl_rsp_valid  (ctl_rsp_valid[1]),
    .ctl_rsp_ready  (chan_ctl_rsp_ready[1]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[128*1 +: 128]),
    .cb_op_valid    (cb_op_valid[1]),
    .cb_op_ready    (cb_op_ready[1]),
    .cb_op_kind     (cb_op_kind[1]),
    .cb_op_set      (cb_op_set[1]),
    .cb_op_tag      (cb_op_tag[1]),
    .cb_op_word     (cb_op_word[1]),
    .cb_op_half     (cb_op_half[1]),
    .cb_op_check    (cb_op_check[1]),
    .cb_op_mask     (cb_op_mask[1]),
    .cb_op_id       (cb_op_id[1]),
    .cb_res_valid   (cb_res_valid[1]),
    .cb_res_id      (cb_res_id[1]),
    .cb_res_hit     (cb_res_hit[1]),
    .cb_res_check   (cb_res_check[1]),
    .cb_fill_valid  (cb_fill_valid[1]),
    .cb_fill_data   (cb_fill_data[1]),
    .cb_mem_valid   (cb_mem_valid[1]),
    .cb_mem_ready   (cb_mem_ready[1]),
    .cb_mem_write   (cb_mem_write[1]),
    .cb_mem_set     (cb_mem_set[1]),
    .cb_mem_tag     (cb_mem_tag[1]),
    .cb_mem_word    (cb_mem_word[1]),
    .cb_mem_wdata   (cb_mem_wdata[1]),
    .cb_mem_busy    (cb_mem_busy[1]),
    .cfg_enable     (cfg_enable_q[1]),
    .cfg_base       (cfg_base_q[1]),
    .err_corr       (err_corr[1]),
    .err_uncorr     (err_uncorr[1]),
    .err_addr       (err_addr[1]),
    .err_fail_valid (err_fail_valid[1]),
    .err_fail_kind  (err_fail_kind[1]),
    .err_fail_addr  (err_fail_addr[1]),
    .err_spurious   (err_spurious[1]),
    .pm_sleep_req   (pm_sleep_req[1]),
    .pm_flush_req   (pm_flush_req[1]),
    .pm_idle        (pm_idle[1]),
    .pm_drained     (pm_drained[1])
  );

  iecc_chan u_chan2 (
    .clk            (chan_clk[2]),
    .rst_n          (mrst_pipe_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*2 +: 4]),
    .scan_out       (chan_scan_out[2]),
    .fab_req_valid  (fab_req_valid[2]),
    .fab_req_ready  (chan_fab_req_ready[2]),
    .fab_req_addr   (fab_req_addr[40*2 +: 40]),
    .fab_req_write  (fab_req_write[2]),
    .fab_req_wdata  (fab_req_wdata[128*2 +: 128]),
    .fab_req_wstrb  (fab_req_wstrb[16*2 +: 16]),
    .fab_rsp_valid  (chan_fab_rsp_valid[2]),
    .fab_rsp_ready  (fab_rsp_ready[2]),
    .fab_rsp_rdata  (fab_rsp_rdata[128*2 +: 128]),
    .fab_rsp_status (fab_rsp_status[2*2 +: 2]),
    .ctl_req_valid  (chan_ctl_req_valid[2]),
    .ctl_req_ready  (ctl_req_ready[2]),
    .ctl_req_addr   (ctl_req_addr[40*2 +: 40]),
    .ctl_req_write  (ctl_req_write[2]),
    .ctl_req_wdata  (ctl_req_wdata[128*2 +: 128]),
    .ctl_req_wstrb  (ctl_req_wstrb[16*2 +: 16]),
    .ctl_rsp_valid  (ctl_rsp_valid[2]),
    .ctl_rsp_ready  (chan_ctl_rsp_ready[2]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[128*2 +: 128]),
    .cb_op_valid    (cb_op_valid[2]),
    .cb_op_ready    (cb_op_ready[2]),
    .cb_op_kind     (cb_op_kind[2]),
    .cb_op_set      (cb_op_set[2]),
    .cb_op_tag      (cb_op_tag[2]),
    .cb_op_word     (cb_op_word[2]),
    .cb_op_half     (cb_op_half[2]),
    .cb_op_check    (cb_op_check[2]),
    .cb_op_mask     (cb_op_mask[2]),
    .cb_op_id       (cb_op_id[2]),
    .cb_res_valid   (cb_res_valid[2]),
    .cb_res_id      (cb_res_id[2]),
    .cb_res_hit     (cb_res_hit[2]),
    .cb_res_check   (cb_res_check[2]),
    .cb_fill_valid  (cb_fill_valid[2]),
    .cb_fill_data   (cb_fill_data[2]),
    .cb_mem_valid   (cb_mem_valid[2]),
    .cb_mem_ready   (cb_mem_ready[2]),
    .cb_mem_write   (cb_mem_write[2]),
    .cb_mem_set     (cb_mem_set[2]),
    .cb_mem_tag     (cb_mem_tag[2]),
    .cb_mem_word    (cb_mem_word[2]),
    .cb_mem_wdata   (cb_mem_wdata[2]),
    .cb_mem_busy    (cb_mem_busy[2]),
    .cfg_enable     (cfg_enable_q[2]),
    .cfg_base       (cfg_base_q[2]),
    .err_corr       (err_corr[2]),
    .err_uncorr     (err_uncorr[2]),
    .err_addr       (err_addr[2]),
    .err_fail_valid (err_fail_valid[2]),
    .err_fail_kind  (err_fail_kind[2]),
    .err_fail_addr  (err_fail_addr[2]),
    .err_spurious   (err_spurious[2]),
    .pm_sleep_req   (pm_sleep_req[2]),
    .pm_flush_req   (pm_flush_req[2]),
    .pm_idle        (pm_idle[2]),
    .pm_drained     (pm_drained[2])
  );

  iecc_chan u_chan3 (
    .clk            (chan_clk[3]),
    .rst_n          (mrst_pipe_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*3 +: 4]),
    .scan_out       (chan_scan_out[3]),
    .fab_req_valid  (fab_req_valid[3]),
    .fab_req_ready  (chan_fab_req_ready[3]),
    .fab_req_addr   (fab_req_addr[40*3 +: 40]),
    .fab_req_write  (fab_req_write[3]),
    .fab_req_wdata  (fab_req_wdata[128*3 +: 128]),
    .fab_req_wstrb  (fab_req_wstrb[16*3 +: 16]),
    .fab_rsp_valid  (chan_fab_rsp_valid[3]),
    .fab_rsp_ready  (fab_rsp_ready[3]),
    .fab_rsp_rdata  (fab_rsp_rdata[128*3 +: 128]),
    .fab_rsp_status (fab_rsp_status[2*3 +: 2]),
    .ctl_req_valid  (chan_ctl_req_valid[3]),
    .ctl_req_ready  (ctl_req_ready[3]),
    .ctl_req_addr   (ctl_req_addr[40*3 +: 40]),
    .ctl_req_write  (ctl_req_write[3]),
    .ctl_req_wdata  (ctl_req_wdata[128*3 +: 128]),
    .ctl_req_wstrb  (ctl_req_wstrb[16*3 +: 16]),
    .ctl_rsp_valid  (ctl_rsp_valid[3]),
    .ctl_rsp_ready  (chan_ctl_rsp_ready[3]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[128*3 +: 128]),
    .cb_op_valid    (cb_op_valid[3]),
    .cb_op_ready    (cb_op_ready[3]),
    .cb_op_kind     (cb_op_kind[3]),
    .cb_op_set      (cb_op_set[3]),
    .cb_op_tag      (cb_op_tag[3]),
    .cb_op_word     (cb_op_word[3]),
    .cb_op_half     (cb_op_half[3]),
    .cb_op_check    (cb_op_check[3]),
    .cb_op_mask     (cb_op_mask[3]),
    .cb_op_id       (cb_op_id[3]),
    .cb_res_valid   (cb_res_valid[3]),
    .cb_res_id      (cb_res_id[3]),
    .cb_res_hit     (cb_res_hit[3]),
    .cb_res_check   (cb_res_check[3]),
    .cb_fill_valid  (cb_fill_valid[3]),
    .cb_fill_data   (cb_fill_data[3]),
    .cb_mem_valid   (cb_mem_valid[3]),
    .cb_mem_ready   (cb_mem_ready[3]),
    .cb_mem_write   (cb_mem_write[3]),
    .cb_mem_set     (cb_mem_set[3]),
    .cb_mem_tag     (cb_mem_tag[3]),
    .cb_mem_word    (cb_mem_word[3]),
    .cb_mem_wdata   (cb_mem_wdata[3]),
    .cb_mem_busy    (cb_mem_busy[3]),
    .cfg_enable     (cfg_enable_q[3]),
    .cfg_base       (cfg_base_q[3]),
    .err_corr       (err_corr[3]),
    .err_uncorr     (err_uncorr[3]),
    .err_addr       (err_addr[3]),
    .err_fail_valid (err_fail_valid[3]),
    .err_fail_kind  (err_fail_kind[3]),
    .err_fail_addr  (err_fail_addr[3]),
    .err_spurious   (err_spurious[3]),
    .pm_sleep_req   (pm_sleep_req[3]),
    .pm_flush_req   (pm_flush_req[3]),
    .pm_idle        (pm_idle[3]),
    .pm_drained     (pm_drained[3])
  );

  iecc_chan u_chan4 (
    .clk            (chan_clk[4]),
    .rst_n          (mrst_pipe_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*4 +: 4]),
    .scan_out       (chan_scan_out[4]),
    .fab_req_valid  (fab_req_valid[4]),
    .fab_req_ready  (chan_fab_req_ready[4]),
    .fab_req_addr   (fab_req_addr[40*4 +: 40]),
    .fab_req_write  (fab_req_write[4]),
    .fab_req_wdata  (fab_req_wdata[128*4 +: 128]),
    .fab_req_wstrb  (fab_req_wstrb[16*4 +: 16]),
    .fab_rsp_valid  (chan_fab_rsp_valid[4]),
    .fab_rsp_ready  (fab_rsp_ready[4]),
    .fab_rsp_rdata  (fab_rsp_rdata[128*4 +: 128]),
    .fab_rsp_status (fab_rsp_status[2*4 +: 2]),
    .ctl_req_valid  (chan_ctl_req_valid[4]),
    .ctl_req_ready  (ctl_req_ready[4]),
    .ctl_req_addr   (ctl_req_addr[40*4 +: 40]),
    .ctl_req_write  (ctl_req_write[4]),
    .ctl_req_wdata  (ctl_req_wdata[128*4 +: 128]),
    .ctl_req_wstrb  (ctl_req_wstrb[16*4 +: 16]),
    .ctl_rsp_valid  (ctl_rsp_valid[4]),
    .ctl_rsp_ready  (chan_ctl_rsp_ready[4]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[128*4 +: 128]),
    .cb_op_valid    (cb_op_valid[4]),
    .cb_op_ready    (cb_op_ready[4]),
    .cb_op_kind     (cb_op_kind[4]),
    .cb_op_set      (cb_op_set[4]),
    .cb_op_tag      (cb_op_tag[4]),
    .cb_op_word     (cb_op_word[4]),
    .cb_op_half     (cb_op_half[4]),
    .cb_op_check    (cb_op_check[4]),
    .cb_op_mask     (cb_op_mask[4]),
    .cb_op_id       (cb_op_id[4]),
    .cb_res_valid   (cb_res_valid[4]),
    .cb_res_id      (cb_res_id[4]),
    .cb_res_hit     (cb_res_hit[4]),
    .cb_res_check   (cb_res_check[4]),
    .cb_fill_valid  (cb_fill_valid[4]),
    .cb_fill_data   (cb_fill_data[4]),
    .cb_mem_valid   (cb_mem_valid[4]),
    .cb_mem_ready   (cb_mem_ready[4]),
    .cb_mem_write   (cb_mem_write[4]),
    .cb_mem_set     (cb_mem_set[4]),
    .cb_mem_tag     (cb_mem_tag[4]),
    .cb_mem_word    (cb_mem_word[4]),
    .cb_mem_wdata   (cb_mem_wdata[4]),
    .cb_mem_busy    (cb_mem_busy[4]),
    .cfg_enable     (cfg_enable_q[4]),
    .cfg_base       (cfg_base_q[4]),
    .err_corr       (err_corr[4]),
    .err_uncorr     (err_uncorr[4]),
    .err_addr       (err_addr[4]),
    .err_fail_valid (err_fail_valid[4]),
    .err_fail_kind  (err_fail_kind[4]),
    .err_fail_addr  (err_fail_addr[4]),
    .err_spurious   (err_spurious[4]),
    .pm_sleep_req   (pm_sleep_req[4]),
    .pm_flush_req   (pm_flush_req[4]),
    .pm_idle        (pm_idle[4]),
    .pm_drained     (pm_drained[4])
  );

  iecc_chan u_chan5 (
    .clk            (chan_clk[5]),
    .rst_n          (mrst_pipe_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*5 +: 4]),
    .scan_out       (chan_scan_out[5]),
    .fab_req_valid  (fab_req_valid[5]),
    .fab_req_ready  (chan_fab_req_ready[5]),
    .fab_req_addr   (fab_req_addr[40*5 +: 40]),
    .fab_req_write  (fab_req_write[5]),
    .fab_req_wdata  (fab_req_wdata[128*5 +: 128]),
    .fab_req_wstrb  (fab_req_wstrb[16*5 +: 16]),
    .fab_rsp_valid  (chan_fab_rsp_valid[5]),
    .fab_rsp_ready  (fab_rsp_ready[5]),
    .fab_rsp_rdata  (fab_rsp_rdata[128*5 +: 128]),
    .fab_rsp_status (fab_rsp_status[2*5 +: 2]),
    .ctl_req_valid  (chan_ctl_req_valid[5]),
    .ctl_req_ready  (ctl_req_ready[5]),
    .ctl_req_addr   (ctl_req_addr[40*5 +: 40]),
    .ctl_req_write  (ctl_req_write[5]),
    .ctl_req_wdata  (ctl_req_wdata[128*5 +: 128]),
    .ctl_req_wstrb  (ctl_req_wstrb[16*5 +: 16]),
    .ctl_rsp_valid  (ctl_rsp_valid[5]),
    .ctl_rsp_ready  (chan_ctl_rsp_ready[5]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[128*5 +: 128]),
    .cb_op_valid    (cb_op_valid[5]),
    .cb_op_ready    (cb_op_ready[5]),
    .cb_op_kind     (cb_op_kind[5]),
    .cb_op_set      (cb_op_set[5]),
    .cb_op_tag      (cb_op_tag[5]),
    .cb_op_word     (cb_op_word[5]),
    .cb_op_half     (cb_op_half[5]),
    .cb_op_check    (cb_op_check[5]),
    .cb_op_mask     (cb_op_mask[5]),
    .cb_op_id       (cb_op_id[5]),
    .cb_res_valid   (cb_res_valid[5]),
    .cb_res_id      (cb_res_id[5]),
    .cb_res_hit     (cb_res_hit[5]),
    .cb_res_check   (cb_res_check[5]),
    .cb_fill_valid  (cb_fill_valid[5]),
    .cb_fill_data   (cb_fill_data[5]),
    .cb_mem_valid   (cb_mem_valid[5]),
    .cb_mem_ready   (cb_mem_ready[5]),
    .cb_mem_write   (cb_mem_write[5]),
    .cb_mem_set     (cb_mem_set[5]),
    .cb_mem_tag     (cb_mem_tag[5]),
    .cb_mem_word    (cb_mem_word[5]),
    .cb_mem_wdata   (cb_mem_wdata[5]),
    .cb_mem_busy    (cb_mem_busy[5]),
    .cfg_enable     (cfg_enable_q[5]),
    .cfg_base       (cfg_base_q[5]),
    .err_corr       (err_corr[5]),
    .err_uncorr     (err_uncorr[5]),
    .err_addr       (err_addr[5]),
    .err_fail_valid (err_fail_valid[5]),
    .err_fail_kind  (err_fail_kind[5]),
    .err_fail_addr  (err_fail_addr[5]),
    .err_spurious   (err_spurious[5]),
    .pm_sleep_req   (pm_sleep_req[5]),
    .pm_flush_req   (pm_flush_req[5]),
    .pm_idle        (pm_idle[5]),
    .pm_drained     (pm_drained[5])
  );

  iecc_chan u_chan6 (
    .clk            (chan_clk[6]),
    .rst_n          (mrst_pipe_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*6 +: 4]),
    .scan_out       (chan_scan_out[6]),
    .fab_req_valid  (fab_req_valid[6]),
    .fab_req_ready  (chan_fab_req_ready[6]),
    .fab_req_addr   (fab_req_addr[40*6 +: 40]),
    .fab_req_write  (fab_req_write[6]),
    .fab_req_wdata  (fab_req_wdata[128*6 +: 128]),
    .fab_req_wstrb  (fab_req_wstrb[16*6 +: 16]),
    .fab_rsp_valid  (chan_fab_rsp_valid[6]),
    .fab_rsp_ready  (fab_rsp_ready[6]),
    .fab_rsp_rdata  (fab_rsp_rdata[128*6 +: 128]),
    .fab_rsp_status (fab_rsp_status[2*6 +: 2]),
    .ctl_req_valid  (chan_ctl_req_valid[6]),
    .ctl_req_ready  (ctl_req_ready[6]),
    .ctl_req_addr   (ctl_req_addr[40*6 +: 40]),
    .ctl_req_write  (ctl_req_write[6]),
    .ctl_req_wdata  (ctl_req_wdata[128*6 +: 128]),
    .ctl_req_wstrb  (ctl_req_wstrb[16*6 +: 16]),
    .ctl_rsp_valid  (ctl_rsp_valid[6]),
    .ctl_rsp_ready  (chan_ctl_rsp_ready[6]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[128*6 +: 128]),
    .cb_op_valid    (cb_op_valid[6]),
    .cb_op_ready    (cb_op_ready[6]),
    .cb_op_kind     (cb_op_kind[6]),
    .cb_op_set      (cb_op_set[6]),
    .cb_op_tag      (cb_op_tag[6]),
    .cb_op_word     (cb_op_word[6]),
    .cb_op_half     (cb_op_half[6]),
    .cb_op_check    (cb_op_check[6]),
    .cb_op_mask     (cb_op_mask[6]),
    .cb_op_id       (cb_op_id[6]),
    .cb_res_valid   (cb_res_valid[6]),
    .cb_res_id      (cb_res_id[6]),
    .cb_res_hit     (cb_res_hit[6]),
    .cb_res_check   (cb_res_check[6]),
    .cb_fill_valid  (cb_fill_valid[6]),
    .cb_fill_data   (cb_fill_data[6]),
    .cb_mem_valid   (cb_mem_valid[6]),
    .cb_mem_ready   (cb_mem_ready[6]),
    .cb_mem_write   (cb_mem_write[6]),
    .cb_mem_set     (cb_mem_set[6]),
    .cb_mem_tag     (cb_mem_tag[6]),
    .cb_mem_word    (cb_mem_word[6]),
    .cb_mem_wdata   (cb_mem_wdata[6]),
    .cb_mem_busy    (cb_mem_busy[6]),
    .cfg_enable     (cfg_enable_q[6]),
    .cfg_base       (cfg_base_q[6]),
    .err_corr       (err_corr[6]),
    .err_uncorr     (err_uncorr[6]),
    .err_addr       (err_addr[6]),
    .err_fail_valid (err_fail_valid[6]),
    .err_fail_kind  (err_fail_kind[6]),
    .err_fail_addr  (err_fail_addr[6]),
    .err_spurious   (err_spurious[6]),
    .pm_sleep_req   (pm_sleep_req[6]),
    .pm_flush_req   (pm_flush_req[6]),
    .pm_idle        (pm_idle[6]),
    .pm_drained     (pm_drained[6])
  );

  iecc_chan u_chan7 (
    .clk            (chan_clk[7]),
    .rst_n          (mrst_pipe_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*7 +: 4]),
    .scan_out       (chan_scan_out[7]),
    .fab_req_valid  (fab_req_valid[7]),
    .fab_req_ready  (chan_fab_req_ready[7]),
    .fab_req_addr   (fab_req_addr[40*7 +: 40]),
    .fab_req_write  (fab_req_write[7]),
    .fab_req_wdata  (fab_req_wdata[128*7 +: 128]),
    .fab_req_wstrb  (fab_req_wstrb[16*7 +: 16]),
    .fab_rsp_valid  (chan_fab_rsp_valid[7]),
    .fab_rsp_ready  (fab_rsp_ready[7]),
    .fab_rsp_rdata  (fab_rsp_rdata[128*7 +: 128]),
    .fab_rsp_status (fab_rsp_status[2*7 +: 2]),
    .ctl_req_valid  (chan_ctl_req_valid[7]),
    .ctl_req_ready  (ctl_req_ready[7]),
    .ctl_req_addr   (ctl_req_addr[40*7 +: 40]),
    .ctl_req_write  (ctl_req_write[7]),
    .ctl_req_wdata  (ctl_req_wdata[128*7 +: 128]),
    .ctl_req_wstrb  (ctl_req_wstrb[16*7 +: 16]),
    .ctl_rsp_valid  (ctl_rsp_valid[7]),
    .ctl_rsp_ready  (chan_ctl_rsp_ready[7]),
    .ctl_rsp_rdata  (ctl_rsp_rdata[128*7 +: 128]),
    .cb_op_valid    (cb_op_valid[7]),
    .cb_op_ready    (cb_op_ready[7]),
    .cb_op_kind     (cb_op_kind[7]),
    .cb_op_set      (cb_op_set[7]),
    .cb_op_tag      (cb_op_tag[7]),
    .cb_op_word     (cb_op_word[7]),
    .cb_op_half     (cb_op_half[7]),
    .cb_op_check    (cb_op_check[7]),
    .cb_op_mask     (cb_op_mask[7]),
    .cb_op_id       (cb_op_id[7]),
    .cb_res_valid   (cb_res_valid[7]),
    .cb_res_id      (cb_res_id[7]),
    .cb_res_hit     (cb_res_hit[7]),
    .cb_res_check   (cb_res_check[7]),
    .cb_fill_valid  (cb_fill_valid[7]),
    .cb_fill_data   (cb_fill_data[7]),
    .cb_mem_valid   (cb_mem_valid[7]),
    .cb_mem_ready   (cb_mem_ready[7]),
    .cb_mem_write   (cb_mem_write[7]),
    .cb_mem_set     (cb_mem_set[7]),
    .cb_mem_tag     (cb_mem_tag[7]),
    .cb_mem_word    (cb_mem_word[7]),
    .cb_mem_wdata   (cb_mem_wdata[7]),
    .cb_mem_busy    (cb_mem_busy[7]),
    .cfg_enable     (cfg_enable_q[7]),
    .cfg_base       (cfg_base_q[7]),
    .err_corr       (err_corr[7]),
    .err_uncorr     (err_uncorr[7]),
    .err_addr       (err_addr[7]),
    .err_fail_valid (err_fail_valid[7]),
    .err_fail_kind  (err_fail_kind[7]),
    .err_fail_addr  (err_fail_addr[7]),
    .err_spurious   (err_spurious[7]),
    .pm_sleep_req   (pm_sleep_req[7]),
    .pm_flush_req   (pm_flush_req[7]),
    .pm_idle        (pm_idle[7]),
    .pm_drained     (pm_drained[7])
  );

  // Cache banks
  iecc_bank u_bank0 (
    .clk           (cache_clk),
    .rst_n         (mrst_pipe_q),
    .cb_op_valid   (cb_op_valid[0]),
    .cb_op_ready   (cb_op_ready[0]),
    .cb_op_kind    (cb_op_kind[0]),
    .cb_op_set     (cb_op_set[0]),
    .cb_op_tag     (cb_op_tag[0]),
    .cb_op_word    (cb_op_word[0]),
    .cb_op_half    (cb_op_half[0]),
    .cb_op_check   (cb_op_check[0]),
    .cb_op_mask    (cb_op_mask[0]),
    .cb_op_id      (cb_op_id[0]),
    .cb_res_valid  (cb_res_valid[0]),
    .cb_res_id     (cb_res_id[0]),
    .cb_res_hit    (cb_res_hit[0]),
    .cb_res_check  (cb_res_check[0]),
    .cb_fill_valid (cb_fill_valid[0]),
    .cb_fill_data  (cb_fill_data[0]),
    .cb_mem_valid  (cb_mem_valid[0]),
    .cb_mem_ready  (cb_mem_ready[0]),
    .cb_mem_write  (cb_mem_write[0]),
    .cb_mem_set    (cb_mem_set[0]),
    .cb_mem_tag    (cb_mem_tag[0]),
    .cb_mem_word   (cb_mem_word[0]),
    .cb_mem_wdata  (cb_mem_wdata[0]),
    .cb_mem_busy   (cb_mem_busy[0]),
    .flush_start   (flush_start[0]),
    .flush_busy    (flush_busy[0]),
    .any_valid     (any_valid[0])
  );

  iecc_bank u_bank1 (
    .clk           (cache_clk),
    .rst_n         (mrst_pipe_q),
    .cb_op_valid   (cb_op_valid[1]),
    .cb_op_ready   (cb_op_ready[1]),
    .cb_op_kind    (cb_op_kind[1]),
    .cb_op_set     (cb_op_set[1]),
    .cb_op_tag     (cb_op_tag[1]),
    .cb_op_word    (cb_op_word[1]),
    .cb_op_half    (cb_op_half[1]),
    .cb_op_check   (cb_op_check[1]),
    .cb_op_mask    (cb_op_mask[1]),
    .cb_op_id      (cb_op_id[1]),
    .cb_res_valid  (cb_res_valid[1]),
    .cb_res_id     (cb_res_id[1]),
    .cb_res_hit    (cb_res_hit[1]),
    .cb_res_check  (cb_res_check[1]),
    .cb_fill_valid (cb_fill_valid[1]),
    .cb_fill_data  (cb_fill_data[1]),
    .cb_mem_valid  (cb_mem_valid[1]),
    .cb_mem_ready  (cb_mem_ready[1]),
    .cb_mem_write  (cb_mem_write[1]),
    .cb_mem_set    (cb_mem_set[1]),
    .cb_mem_tag    (cb_mem_tag[1]),
    .cb_mem_word   (cb_mem_word[1]),
    .cb_mem_wdata  (cb_mem_wdata[1]),
    .cb_mem_busy   (cb_mem_busy[1]),
    .flush_start   (flush_start[1]),
    .flush_busy    (flush_busy[1]),
    .any_valid     (any_valid[1])
  );

  iecc_bank u_bank2 (
    .clk           (cache_clk),
    .rst_n         (mrst_pipe_q),
    .cb_op_valid   (cb_op_valid[2]),
    .cb_op_ready   (cb_op_ready[2]),
    .cb_op_kind    (cb_op_kind[2]),
    .cb_op_set     (cb_op_set[2]),
    .cb_op_tag     (cb_op_tag[2]),
    .cb_op_word    (cb_op_word[2]),
    .cb_op_half    (cb_op_half[2]),
    .cb_op_check   (cb_op_check[2]),
    .cb_op_mask    (cb_op_mask[2]),
    .cb_op_id      (cb_op_id[2]),
    .cb_res_valid  (cb_res_valid[2]),
    .cb_res_id     (cb_res_id[2]),
    .cb_res_hit    (cb_res_hit[2]),
    .cb_res_check  (cb_res_check[2]),
    .cb_fill_valid (cb_fill_valid[2]),
    .cb_fill_data  (cb_fill_data[2]),
    .cb_mem_valid  (cb_mem_valid[2]),
    .cb_mem_ready  (cb_mem_ready[2]),
    .cb_mem_write  (cb_mem_write[2]),
    .cb_mem_set    (cb_mem_set[2]),
    .cb_mem_tag    (cb_mem_tag[2]),
    .cb_mem_word   (cb_mem_word[2]),
    .cb_mem_wdata  (cb_mem_wdata[2]),
    .cb_mem_busy   (cb_mem_busy[2]),
    .flush_start   (flush_start[2]),
    .flush_busy    (flush_busy[2]),
    .any_valid     (any_valid[2])
  );

  iecc_bank u_bank3 (
    .clk           (cache_clk),
    .rst_n         (mrst_pipe_q),
    .cb_op_valid   (cb_op_valid[3]),
    .cb_op_ready   (cb_op_ready[3]),
    .cb_op_kind    (cb_op_kind[3]),
    .cb_op_set     (cb_op_set[3]),
    .cb_op_tag     (cb_op_tag[3]),
    .cb_op_word    (cb_op_word[3]),
    .cb_op_half    (cb_op_half[3]),
    .cb_op_check   (cb_op_check[3]),
    .cb_op_mask    (cb_op_mask[3]),
    .cb_op_id      (cb_op_id[3]),
    .cb_res_valid  (cb_res_valid[3]),
    .cb_res_id     (cb_res_id[3]),
    .cb_res_hit    (cb_res_hit[3]),
    .cb_res_check  (cb_res_check[3]),
    .cb_fill_valid (cb_fill_valid[3]),
    .cb_fill_data  (cb_fill_data[3]),
    .cb_mem_valid  (cb_mem_valid[3]),
    .cb_mem_ready  (cb_mem_ready[3]),
    .cb_mem_write  (cb_mem_write[3]),
    .cb_mem_set    (cb_mem_set[3]),
    .cb_mem_tag    (cb_mem_tag[3]),
    .cb_mem_word   (cb_mem_word[3]),
    .cb_mem_wdata  (cb_mem_wdata[3]),
    .cb_mem_busy   (cb_mem_busy[3]),
    .flush_start   (flush_start[3]),
    .flush_busy    (flush_busy[3]),
    .any_valid     (any_valid[3])
  );

  iecc_bank u_bank4 (
    .clk           (cache_clk),
    .rst_n         (mrst_pipe_q),
    .cb_op_valid   (cb_op_valid[4]),
    .cb_op_ready   (cb_op_ready[4]),
    .cb_op_kind    (cb_op_kind[4]),
    .cb_op_set     (cb_op_set[4]),
    .cb_op_tag     (cb_op_tag[4]),
    .cb_op_word    (cb_op_word[4]),
    .cb_op_half    (cb_op_half[4]),
    .cb_op_check   (cb_op_check[4]),
    .cb_op_mask    (cb_op_mask[4]),
    .cb_op_id      (cb_op_id[4]),
    .cb_res_valid  (cb_res_valid[4]),
    .cb_res_id     (cb_res_id[4]),
    .cb_res_hit    (cb_res_hit[4]),
    .cb_res_check  (cb_res_check[4]),
    .cb_fill_valid (cb_fill_valid[4]),
    .cb_fill_data  (cb_fill_data[4]),
    .cb_mem_valid  (cb_mem_valid[4]),
    .cb_mem_ready  (cb_mem_ready[4]),
    .cb_mem_write  (cb_mem_write[4]),
    .cb_mem_set    (cb_mem_set[4]),
    .cb_mem_tag    (cb_mem_tag[4]),
    .cb_mem_word   (cb_mem_word[4]),
    .cb_mem_wdata  (cb_mem_wdata[4]),
    .cb_mem_busy   (cb_mem_busy[4]),
    .flush_start   (flush_start[4]),
    .flush_busy    (flush_busy[4]),
    .any_valid     (any_valid[4])
  );

  iecc_bank u_bank5 (
    .clk           (cache_clk),
    .rst_n         (mrst_pipe_q),
    .cb_op_valid   (cb_op_valid[5]),
    .cb_op_ready   (cb_op_ready[5]),
    .cb_op_kind    (cb_op_kind[5]),
    .cb_op_set     (cb_op_set[5]),
    .cb_op_tag     (cb_op_tag[5]),
    .cb_op_word    (cb_op_word[5]),
    .cb_op_half    (cb_op_half[5]),
    .cb_op_check   (cb_op_check[5]),
    .cb_op_mask    (cb_op_mask[5]),
    .cb_op_id      (cb_op_id[5]),
    .cb_res_valid  (cb_res_valid[5]),
    .cb_res_id     (cb_res_id[5]),
    .cb_res_hit    (cb_res_hit[5]),
    .cb_res_check  (cb_res_check[5]),
    .cb_fill_valid (cb_fill_valid[5]),
    .cb_fill_data  (cb_fill_data[5]),
    .cb_mem_valid  (cb_mem_valid[5]),
    .cb_mem_ready  (cb_mem_ready[5]),
    .cb_mem_write  (cb_mem_write[5]),
    .cb_mem_set    (cb_mem_set[5]),
    .cb_mem_tag    (cb_mem_tag[5]),
    .cb_mem_word   (cb_mem_word[5]),
    .cb_mem_wdata  (cb_mem_wdata[5]),
    .cb_mem_busy   (cb_mem_busy[5]),
    .flush_start   (flush_start[5]),
    .flush_busy    (flush_busy[5]),
    .any_valid     (any_valid[5])
  );

  iecc_bank u_bank6 (
    .clk           (cache_clk),
    .rst_n         (mrst_pipe_q),
    .cb_op_valid   (cb_op_valid[6]),
    .cb_op_ready   (cb_op_ready[6]),
    .cb_op_kind    (cb_op_kind[6]),
    .cb_op_set     (cb_op_set[6]),
    .cb_op_tag     (cb_op_tag[6]),
    .cb_op_word    (cb_op_word[6]),
    .cb_op_half    (cb_op_half[6]),
    .cb_op_check   (cb_op_check[6]),
    .cb_op_mask    (cb_op_mask[6]),
    .cb_op_id      (cb_op_id[6]),
    .cb_res_valid  (cb_res_valid[6]),
    .cb_res_id     (cb_res_id[6]),
    .cb_res_hit    (cb_res_hit[6]),
    .cb_res_check  (cb_res_check[6]),
    .cb_fill_valid (cb_fill_valid[6]),
    .cb_fill_data  (cb_fill_data[6]),
    .cb_mem_valid  (cb_mem_valid[6]),
    .cb_mem_ready  (cb_mem_ready[6]),
    .cb_mem_write  (cb_mem_write[6]),
    .cb_mem_set    (cb_mem_set[6]),
    .cb_mem_tag    (cb_mem_tag[6]),
    .cb_mem_word   (cb_mem_word[6]),
    .cb_mem_wdata  (cb_mem_wdata[6]),
    .cb_mem_busy   (cb_mem_busy[6]),
    .flush_start   (flush_start[6]),
    .flush_busy    (flush_busy[6]),
    .any_valid     (any_valid[6])
  );

  iecc_bank u_bank7 (
    .clk           (cache_clk),
    .rst_n         (mrst_pipe_q),
    .cb_op_valid   (cb_op_valid[7]),
    .cb_op_ready   (cb_op_ready[7]),
    .cb_op_kind    (cb_op_kind[7]),
    .cb_op_set     (cb_op_set[7]),
    .cb_op_tag     (cb_op_tag[7]),
    .cb_op_word    (cb_op_word[7]),
    .cb_op_half    (cb_op_half[7]),
    .cb_op_check   (cb_op_check[7]),
    .cb_op_mask    (cb_op_mask[7]),
    .cb_op_id      (cb_op_id[7]),
    .cb_res_valid  (cb_res_valid[7]),
    .cb_res_id     (cb_res_id[7]),
    .cb_res_hit    (cb_res_hit[7]),
    .cb_res_check  (cb_res_check[7]),
    .cb_fill_valid (cb_fill_valid[7]),
    .cb_fill_data  (cb_fill_data[7]),
    .cb_mem_valid  (cb_mem_valid[7]),
    .cb_mem_ready  (cb_mem_ready[7]),
    .cb_mem_write  (cb_mem_write[7]),
    .cb_mem_set    (cb_mem_set[7]),
    .cb_mem_tag    (cb_mem_tag[7]),
    .cb_mem_word   (cb_mem_word[7]),
    .cb_mem_wdata  (cb_mem_wdata[7]),
    .cb_mem_busy   (cb_mem_busy[7]),
    .flush_start   (flush_start[7]),
    .flush_busy    (flush_busy[7]),
    .any_valid     (any_valid[7])
  );

  // Port gating
  // port_rst_n falls as soon as mrst_n does, so no port hands over a beat at the first
  // edge of a synchronous reset.
  assign fab_req_ready = chan_fab_req_ready & port_rst_n;
  assign fab_rsp_valid = chan_fab_rsp_valid & port_rst_n;
  assign ctl_req_valid = chan_ctl_req_valid & port_rst_n;
  assign ctl_rsp_ready = chan_ctl_rsp_ready & port_rst_n;

  // Scan chains are stitched after synthesis, the top's own four included
  assign scan_out = {4'h0, chan_scan_out};

endmodule
