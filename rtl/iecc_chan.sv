// Channel partition of the in-band ECC engine.
// Fabric beats are classified and encoded, turned into cache operations for the bank in
// request order, queued, and issued to the controller in request order behind their
// lookup results, with bank memory traffic and RMW merged writes ahead of them.
// Controller reads are matched to a 64-entry tracker, and data beats are checked,
// corrected and returned to the fabric four registers after the controller port.
module iecc_chan #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [39:0]  fab_req_addr,
  input  logic         fab_req_write,
  input  logic [127:0] fab_req_wdata,
  input  logic [15:0]  fab_req_wstrb,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [127:0] fab_rsp_rdata,
  output logic [1:0]   fab_rsp_status,

  output logic         ctl_req_valid,
  input  logic         ctl_req_ready,
  output logic [39:0]  ctl_req_addr,
  output logic         ctl_req_write,
  output logic [127:0] ctl_req_wdata,
  output logic [15:0]  ctl_req_wstrb,

  input  logic         ctl_rsp_valid,
  output logic         ctl_rsp_ready,
  input  logic [127:0] ctl_rsp_rdata,

  output logic         cb_op_valid,
  input  logic         cb_op_ready,
  output logic         cb_op_kind,
  output logic [4:0]   cb_op_set,
  output logic [22:0]  cb_op_tag,
  output logic [1:0]   cb_op_word,
  output logic         cb_op_half,
  output logic [63:0]  cb_op_check,
  output logic [7:0]   cb_op_mask,
  output logic [4:0]   cb_op_id,

  input  logic         cb_res_valid,
  input  logic [4:0]   cb_res_id,
  input  logic         cb_res_hit,
  input  logic [63:0]  cb_res_check,

  output logic         cb_fill_valid,
  output logic [127:0] cb_fill_data,

  input  logic         cb_mem_valid,
  output logic         cb_mem_ready,
  input  logic         cb_mem_write,
  input  logic [4:0]   cb_mem_set,
  input  logic [22:0]  cb_mem_tag,
  input  logic [1:0]   cb_mem_word,
  input  logic [127:0] cb_mem_wdata,
  input  logic         cb_mem_busy,

  input  logic         cfg_enable,
  input  logic [27:0]  cfg_base,

  output logic         err_corr,
  output logic         err_uncorr,
  output logic         err_addr,
  output logic         err_fail_valid,
  output logic [1:0]   err_fail_kind,
  output logic [39:0]  err_fail_addr,
  output logic         err_spurious,

  input  logic         pm_sleep_req,
  input  logic         pm_flush_req,
  output logic         pm_idle,
  output logic         pm_drained
);

  // Chains are stitched at scan insertion
  assign scan_out = 4'h0;

  // Classified beat
  logic                beat_valid;
  logic [39:4]         beat_addr;
  logic                beat_write;
  logic                beat_partial;
  logic                beat_addr_error;
  logic [1:0]          beat_full_half;
  logic [15:0]         beat_check;
  logic [127:0]        beat_data;
  logic [15:0]         beat_strb;
  logic                beat_take;
  logic                beat_shares;
  logic                beat_rmw_slot;
  logic                ingress_empty;

  // Operations
  logic                op_valid;
  logic                op_kind;
  logic [36:6]         op_line;
  logic [63:0]         op_check;
  logic [7:0]          op_mask;
  logic [4:0]          op_id;
  logic                op_rmw;
  logic                op_slot;
  logic                op_pop;
  logic                former_empty;
  logic                op_stage_empty;

  // Queue head
  logic                queue_full;
  logic                queue_empty;
  logic                head_valid;
  logic [39:4]         head_addr;
  logic                head_write;
  logic                head_partial;
  logic                head_addr_error;
  logic                head_shares;
  logic                head_rmw_slot;
  logic [127:0]        head_data;
  logic [15:0]         head_strb;
  logic                head_pop;

  // Results
  logic                result_valid;
  logic [63:0]         result_check;
  logic                result_take;

  // RMW slots
  logic                rmw_alloc;
  logic [1:0]          rmw_busy;
  logic [1:0]          rmw_lookup_sent;
  logic [1:0]          rmw_read_issued;
  logic [1:0]          rmw_merged;
  logic [1:0]          rmw_write_issued;
  logic [1:0]          rmw_merge_sent;
  logic [1:0][36:4]    rmw_addr;
  logic [1:0][127:0]   rmw_data;
  logic [1:0][15:0]    rmw_check;
  logic [1:0]          lookup_sent_pulse;
  logic [1:0]          merge_sent_pulse;
  logic [1:0]          read_issue_pulse;
  logic [1:0]          write_issue_pulse;
  logic                rmw_empty;
  logic                old_valid;
  logic                old_slot;
  logic [127:0]        old_data;
  logic [1:0]          old_uncorrectable;

  // Tracker
  logic                tracker_full;
  logic                tracker_empty;
  logic                track_push;
  logic [1:0]          track_kind;
  logic [15:0]         track_check;
  logic                track_slot;
  logic [36:4]         track_addr;
  logic                head_track_valid;
  logic [1:0]          head_track_kind;
  logic [15:0]         head_track_check;
  logic                head_track_slot;
  logic [36:4]         head_track_addr;
  logic                next_track_local;
  logic                after_track_local;
  logic                track_pop;
  logic                read_sent;
  logic                read_arrived;
  logic                none_sent;

  // Errors and power
  logic                addr_error_event;
  logic [39:0]         addr_error_addr;
  logic                event_correctable;
  logic                event_uncorrectable;
  logic [39:0]         event_addr;
  logic                event_spurious;
  logic                errors_quiet;
  logic                mem_empty;
  logic                request_empty;
  logic                decode_empty;
  logic                drain_done;
  logic                requests_empty;
  logic                request_taken;
  logic                responses_empty;

  iecc_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_base       (cfg_base),
    .pm_sleep_req   (pm_sleep_req),
    .pm_flush_req   (pm_flush_req),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_addr   (fab_req_addr),
    .fab_req_write  (fab_req_write),
    .fab_req_wdata  (fab_req_wdata),
    .fab_req_wstrb  (fab_req_wstrb),
    .beat_valid     (beat_valid),
    .beat_addr      (beat_addr),
    .beat_write     (beat_write),
    .beat_partial   (beat_partial),
    .beat_addr_error(beat_addr_error),
    .beat_full_half (beat_full_half),
    .beat_check     (beat_check),
    .beat_data      (beat_data),
    .beat_strb      (beat_strb),
    .beat_take      (beat_take),
    .empty          (ingress_empty)
  );

  iecc_op_former #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_op_former (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .beat_valid     (beat_valid),
    .beat_addr      (beat_addr),
    .beat_write     (beat_write),
    .beat_partial   (beat_partial),
    .beat_addr_error(beat_addr_error),
    .beat_full_half (beat_full_half),
    .beat_check     (beat_check),
    .beat_take      (beat_take),
    .beat_shares    (beat_shares),
    .beat_rmw_slot  (beat_rmw_slot),
    .queue_full     (queue_full),
    .rmw_free       (~rmw_busy),
    .rmw_alloc      (rmw_alloc),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_line        (op_line),
    .op_check       (op_check),
    .op_mask        (op_mask),
    .op_id          (op_id),
    .op_rmw         (op_rmw),
    .op_slot        (op_slot),
    .op_pop         (op_pop),
    .empty          (former_empty)
  );

  iecc_op_send u_op_send (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_valid         (op_valid),
    .op_kind          (op_kind),
    .op_line          (op_line),
    .op_check         (op_check),
    .op_mask          (op_mask),
    .op_id            (op_id),
    .op_rmw           (op_rmw),
    .op_slot          (op_slot),
    .op_pop           (op_pop),
    .rmw_busy         (rmw_busy),
    .rmw_lookup_sent  (rmw_lookup_sent),
    .rmw_merged       (rmw_merged),
    .rmw_merge_sent   (rmw_merge_sent),
    .rmw_addr         (rmw_addr),
    .rmw_check        (rmw_check),
    .lookup_sent_pulse(lookup_sent_pulse),
    .merge_sent_pulse (merge_sent_pulse),
    .cb_op_valid      (cb_op_valid),
    .cb_op_ready      (cb_op_ready),
    .cb_op_kind       (cb_op_kind),
    .cb_op_set        (cb_op_set),
    .cb_op_tag        (cb_op_tag),
    .cb_op_word       (cb_op_word),
    .cb_op_half       (cb_op_half),
    .cb_op_check      (cb_op_check),
    .cb_op_mask       (cb_op_mask),
    .cb_op_id         (cb_op_id),
    .op_stage_empty   (op_stage_empty)
  );

  iecc_request_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_request_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (beat_take),
    .push_addr      (beat_addr),
    .push_write     (beat_write),
    .push_partial   (beat_partial),
    .push_addr_error(beat_addr_error),
    .push_shares    (beat_shares),
    .push_rmw_slot  (beat_rmw_slot),
    .push_data      (beat_data),
    .push_strb      (beat_strb),
    .pop            (head_pop),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_write     (head_write),
    .head_partial   (head_partial),
    .head_addr_error(head_addr_error),
    .head_shares    (head_shares),
    .head_rmw_slot  (head_rmw_slot),
    .head_data      (head_data),
    .head_strb      (head_strb),
    .full           (queue_full),
    .empty          (queue_empty)
  );

  // cb_res_hit is not needed here, because every lookup result carries its check bytes
  iecc_result_store #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_result_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .cb_res_valid(cb_res_valid),
    .cb_res_id   (cb_res_id),
    .cb_res_check(cb_res_check),
    .take        (result_take),
    .head_valid  (result_valid),
    .head_check  (result_check)
  );

  iecc_rmw u_rmw (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc            (rmw_alloc),
    .alloc_slot       (beat_rmw_slot),
    .alloc_addr       (beat_addr[36:4]),
    .alloc_data       (beat_data),
    .alloc_strb       (beat_strb),
    .lookup_sent_pulse(lookup_sent_pulse),
    .read_issue_pulse (read_issue_pulse),
    .write_issue_pulse(write_issue_pulse),
    .merge_sent_pulse (merge_sent_pulse),
    .old_valid        (old_valid),
    .old_slot         (old_slot),
    .old_data         (old_data),
    .old_uncorrectable(old_uncorrectable),
    .busy             (rmw_busy),
    .lookup_sent      (rmw_lookup_sent),
    .read_issued      (rmw_read_issued),
    .merged           (rmw_merged),
    .write_issued     (rmw_write_issued),
    .merge_sent       (rmw_merge_sent),
    .slot_addr        (rmw_addr),
    .slot_data        (rmw_data),
    .slot_check       (rmw_check),
    .empty            (rmw_empty)
  );

  iecc_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_base         (cfg_base),
    .drain_done       (drain_done),
    .head_valid       (head_valid),
    .head_addr        (head_addr),
    .head_write       (head_write),
    .head_partial     (head_partial),
    .head_addr_error  (head_addr_error),
    .head_shares      (head_shares),
    .head_rmw_slot    (head_rmw_slot),
    .head_data        (head_data),
    .head_strb        (head_strb),
    .head_pop         (head_pop),
    .result_valid     (result_valid),
    .result_check     (result_check),
    .result_take      (result_take),
    .rmw_busy         (rmw_busy),
    .rmw_read_issued  (rmw_read_issued),
    .rmw_merged       (rmw_merged),
    .rmw_write_issued (rmw_write_issued),
    .rmw_addr         (rmw_addr),
    .rmw_data         (rmw_data),
    .read_issue_pulse (read_issue_pulse),
    .write_issue_pulse(write_issue_pulse),
    .tracker_full     (tracker_full),
    .track_push       (track_push),
    .track_kind       (track_kind),
    .track_check      (track_check),
    .track_slot       (track_slot),
    .track_addr       (track_addr),
    .read_sent        (read_sent),
    .addr_error_event (addr_error_event),
    .addr_error_addr  (addr_error_addr),
    .cb_mem_valid     (cb_mem_valid),
    .cb_mem_ready     (cb_mem_ready),
    .cb_mem_write     (cb_mem_write),
    .cb_mem_set       (cb_mem_set),
    .cb_mem_tag       (cb_mem_tag),
    .cb_mem_word      (cb_mem_word),
    .cb_mem_wdata     (cb_mem_wdata),
    .ctl_req_valid    (ctl_req_valid),
    .ctl_req_ready    (ctl_req_ready),
    .ctl_req_addr     (ctl_req_addr),
    .ctl_req_write    (ctl_req_write),
    .ctl_req_wdata    (ctl_req_wdata),
    .ctl_req_wstrb    (ctl_req_wstrb),
    .mem_empty        (mem_empty),
    .request_empty    (request_empty)
  );

  iecc_read_tracker u_read_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (track_push),
    .push_kind    (track_kind),
    .push_check   (track_check),
    .push_slot    (track_slot),
    .push_addr    (track_addr),
    .pop          (track_pop),
    .head_valid   (head_track_valid),
    .head_kind    (head_track_kind),
    .head_check   (head_track_check),
    .head_slot    (head_track_slot),
    .head_addr    (head_track_addr),
    .next_local   (next_track_local),
    .after_local  (after_track_local),
    .read_sent    (read_sent),
    .read_arrived (read_arrived),
    .none_sent    (none_sent),
    .full         (tracker_full),
    .empty        (tracker_empty)
  );

  iecc_decode u_decode (
    .clk                (clk),
    .rst_n              (rst_n),
    .drain_done         (drain_done),
    .ctl_rsp_valid      (ctl_rsp_valid),
    .ctl_rsp_ready      (ctl_rsp_ready),
    .ctl_rsp_rdata      (ctl_rsp_rdata),
    .track_valid        (head_track_valid),
    .track_kind         (head_track_kind),
    .track_check        (head_track_check),
    .track_slot         (head_track_slot),
    .track_addr         (head_track_addr),
    .track_next_local   (next_track_local),
    .track_after_local  (after_track_local),
    .track_none_sent    (none_sent),
    .track_pop          (track_pop),
    .read_arrived       (read_arrived),
    .cb_fill_valid      (cb_fill_valid),
    .cb_fill_data       (cb_fill_data),
    .fab_rsp_valid      (fab_rsp_valid),
    .fab_rsp_ready      (fab_rsp_ready),
    .fab_rsp_rdata      (fab_rsp_rdata),
    .fab_rsp_status     (fab_rsp_status),
    .old_valid          (old_valid),
    .old_slot           (old_slot),
    .old_data           (old_data),
    .old_uncorrectable  (old_uncorrectable),
    .event_correctable  (event_correctable),
    .event_uncorrectable(event_uncorrectable),
    .event_addr         (event_addr),
    .event_spurious     (event_spurious),
    .empty              (decode_empty)
  );

  iecc_error_report u_error_report (
    .clk                 (clk),
    .rst_n               (rst_n),
    .decode_correctable  (event_correctable),
    .decode_uncorrectable(event_uncorrectable),
    .decode_addr         (event_addr),
    .issue_addr_error    (addr_error_event),
    .issue_addr          (addr_error_addr),
    .spurious            (event_spurious),
    .err_corr            (err_corr),
    .err_uncorr          (err_uncorr),
    .err_addr            (err_addr),
    .err_fail_valid      (err_fail_valid),
    .err_fail_kind       (err_fail_kind),
    .err_fail_addr       (err_fail_addr),
    .err_spurious        (err_spurious),
    .quiet               (errors_quiet)
  );

  // Sleep and flush
  assign requests_empty = ingress_empty && former_empty && op_stage_empty && queue_empty && rmw_empty
                          && mem_empty && request_empty;
  assign request_taken = (fab_req_valid && fab_req_ready) || (cb_mem_valid && cb_mem_ready);
  assign responses_empty = tracker_empty && decode_empty && errors_quiet;

  iecc_power_ctrl u_power_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .pm_sleep_req   (pm_sleep_req),
    .pm_flush_req   (pm_flush_req),
    .requests_empty (requests_empty),
    .request_taken  (request_taken),
    .responses_empty(responses_empty),
    .cb_mem_busy    (cb_mem_busy),
    .drain_done     (drain_done),
    .pm_idle        (pm_idle),
    .pm_drained     (pm_drained)
  );

endmodule
