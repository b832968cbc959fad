// ECC-line cache bank of one channel.
// A tag macro of two 23-bit tags per set and a data macro of 64 lines are looked up one
// operation at a time, with misses held in an eight-entry miss buffer whose writebacks and
// fills go out on cb_mem in allocation order. The submodules share the two macros: the
// memory request port borrows the tag macro in any cycle but the one of a tag write, and the
// data macro serves fill beats first.
module iecc_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cb_op_valid,
  output logic         cb_op_ready,
  input  logic         cb_op_kind,
  input  logic [4:0]   cb_op_set,
  input  logic [22:0]  cb_op_tag,
  input  logic [1:0]   cb_op_word,
  input  logic         cb_op_half,
  input  logic [63:0]  cb_op_check,
  input  logic [7:0]   cb_op_mask,
  input  logic [4:0]   cb_op_id,

  output logic         cb_res_valid,
  output logic [4:0]   cb_res_id,
  output logic         cb_res_hit,
  output logic [63:0]  cb_res_check,

  input  logic         cb_fill_valid,
  input  logic [127:0] cb_fill_data,

  output logic         cb_mem_valid,
  input  logic         cb_mem_ready,
  output logic         cb_mem_write,
  output logic [4:0]   cb_mem_set,
  output logic [22:0]  cb_mem_tag,
  output logic [1:0]   cb_mem_word,
  output logic [127:0] cb_mem_wdata,
  output logic         cb_mem_busy,

  input  logic         flush_start,
  output logic         flush_busy,
  output logic         any_valid
);

  // op stage
  logic         op_kind;
  logic [4:0]   op_set;
  logic [1:0]   op_word;
  logic         op_half;
  logic         op_idle;
  logic         deciding;

  // tag macro
  logic         tag_ce;
  logic         tag_we;
  logic [4:0]   tag_addr;
  logic [45:0]  tag_wdata;
  logic [45:0]  tag_rdata;
  logic         op_tag_read;
  logic         op_tag_write;
  logic [45:0]  op_tag_wdata;
  logic         memory_tag_request;
  logic [4:0]   memory_tag_address;
  logic         memory_tag_read;

  // data macro
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  // line state of the op's set
  logic [1:0]   set_valid;
  logic [1:0]   set_filling;
  logic [1:0]   set_dirty;
  logic         set_lru;

  // decision
  logic [1:0]   joinable_ways;
  logic [1:0]   absorbable_ways;
  logic         attach_open;
  logic         free_to_decide;
  logic         decide_way;
  logic         attach_lookup;
  logic         attach_merge;
  logic         waiting_way;
  logic         hit_update;
  logic         hit_way;
  logic         allocate;
  logic         allocate_way;
  logic         allocate_writeback;
  logic         allocate_overlay;
  logic [22:0]  victim_tag;
  logic         entries_full;
  logic         entries_empty;
  logic         overlay_free;
  logic         victim_room;
  logic         fill_expected;

  // data accesses
  logic         access_valid;
  logic         access_merge;
  logic [7:0]   access_address;
  logic [4:0]   access_id;
  logic         access_half;
  logic         access_grant;
  logic         merge_write;
  logic         merge_write_grant;
  logic [7:0]   fill_address;
  logic         overlay_apply;
  logic         overlay_half;
  logic [63:0]  overlay_check;
  logic [7:0]   overlay_mask;
  logic         replay_request;
  logic [7:0]   replay_address;
  logic [4:0]   replay_id;
  logic         replay_half;
  logic         replay_grant;
  logic         complete;
  logic [4:0]   complete_set;
  logic         complete_way;
  logic         port_busy;

  // memory requests
  logic         memory_pending;
  logic         memory_writeback;
  logic [4:0]   memory_set;
  logic         memory_way;
  logic [22:0]  memory_victim_tag;
  logic         writeback_started;
  logic         writeback_done;
  logic         fill_started;
  logic         fill_issued;
  logic         writeback_read_request;
  logic [7:0]   writeback_read_address;
  logic         writeback_read_grant;
  logic         memory_busy;

  // flush
  logic         flush_quiet;
  logic [5:0]   flush_line;
  logic         flush_line_dirty;
  logic         flush_request;
  logic         flush_taken;
  logic         flush_invalidate;

  iecc_bank_pipeline u_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .cb_op_valid        (cb_op_valid),
    .cb_op_ready        (cb_op_ready),
    .cb_op_kind         (cb_op_kind),
    .cb_op_set          (cb_op_set),
    .cb_op_tag          (cb_op_tag),
    .cb_op_word         (cb_op_word),
    .cb_op_half         (cb_op_half),
    .cb_op_id           (cb_op_id),
    .op_kind            (op_kind),
    .op_set             (op_set),
    .op_word            (op_word),
    .op_half            (op_half),
    .op_idle            (op_idle),
    .deciding           (deciding),
    .tag_held           (memory_tag_read),
    .tag_read           (op_tag_read),
    .tag_write          (op_tag_write),
    .tag_wdata          (op_tag_wdata),
    .tag_rdata          (tag_rdata),
    .set_valid          (set_valid),
    .set_filling        (set_filling),
    .set_dirty          (set_dirty),
    .set_lru            (set_lru),
    .joinable_ways      (joinable_ways),
    .absorbable_ways    (absorbable_ways),
    .attach_open        (attach_open),
    .entries_full       (entries_full),
    .overlay_free       (overlay_free),
    .victim_room        (victim_room),
    .fill_expected      (fill_expected),
    .flush_hold         (flush_start | flush_busy),
    .free_to_decide     (free_to_decide),
    .decide_way         (decide_way),
    .hit_update         (hit_update),
    .hit_way            (hit_way),
    .allocate           (allocate),
    .allocate_way       (allocate_way),
    .allocate_writeback (allocate_writeback),
    .allocate_overlay   (allocate_overlay),
    .victim_tag         (victim_tag),
    .attach_lookup      (attach_lookup),
    .attach_merge       (attach_merge),
    .waiting_way        (waiting_way),
    .access_valid       (access_valid),
    .access_merge       (access_merge),
    .access_address     (access_address),
    .access_id          (access_id),
    .access_half        (access_half),
    .access_grant       (access_grant),
    .merge_write        (merge_write),
    .merge_write_grant  (merge_write_grant)
  );

  iecc_bank_lines u_lines (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_set           (op_set),
    .set_valid        (set_valid),
    .set_dirty        (set_dirty),
    .set_lru          (set_lru),
    .hit_update       (hit_update),
    .hit_way          (hit_way),
    .hit_merge        (op_kind),
    .allocate         (allocate),
    .allocate_way     (allocate_way),
    .allocate_dirty   (allocate_overlay),
    .absorb           (attach_merge),
    .absorb_way       (waiting_way),
    .complete         (complete),
    .complete_set     (complete_set),
    .complete_way     (complete_way),
    .flush_busy       (flush_busy),
    .flush_line       (flush_line),
    .flush_line_dirty (flush_line_dirty),
    .flush_invalidate (flush_invalidate),
    .entries_busy     (~entries_empty),
    .any_valid        (any_valid)
  );

  iecc_miss_buffer u_miss_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .op_kind            (op_kind),
    .op_set             (op_set),
    .op_word            (op_word),
    .op_half            (op_half),
    .op_check           (cb_op_check),
    .op_mask            (cb_op_mask),
    .op_id              (cb_op_id),
    .set_filling        (set_filling),
    .joinable_ways      (joinable_ways),
    .absorbable_ways    (absorbable_ways),
    .attach_open        (attach_open),
    .decide             (free_to_decide),
    .decide_way         (decide_way),
    .attach_lookup      (attach_lookup),
    .attach_merge       (attach_merge),
    .allocate           (allocate),
    .allocate_way       (allocate_way),
    .allocate_tag       (victim_tag),
    .allocate_writeback (allocate_writeback),
    .allocate_overlay   (allocate_overlay),
    .victim_room        (victim_room),
    .entries_full       (entries_full),
    .empty              (entries_empty),
    .overlay_free       (overlay_free),
    .fill_expected      (fill_expected),
    .cb_fill_valid      (cb_fill_valid),
    .fill_address       (fill_address),
    .overlay_apply      (overlay_apply),
    .overlay_half       (overlay_half),
    .overlay_check      (overlay_check),
    .overlay_mask       (overlay_mask),
    .replay_request     (replay_request),
    .replay_address     (replay_address),
    .replay_id          (replay_id),
    .replay_half        (replay_half),
    .replay_grant       (replay_grant),
    .complete           (complete),
    .complete_set       (complete_set),
    .complete_way       (complete_way),
    .memory_pending     (memory_pending),
    .memory_writeback   (memory_writeback),
    .memory_set         (memory_set),
    .memory_way         (memory_way),
    .memory_victim_tag  (memory_victim_tag),
    .writeback_started  (writeback_started),
    .fill_started       (fill_started),
    .fill_issued        (fill_issued)
  );

  iecc_bank_data_port u_data_port (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .fill_valid             (cb_fill_valid),
    .fill_address           (fill_address),
    .fill_data              (cb_fill_data),
    .overlay_apply          (overlay_apply),
    .overlay_half           (overlay_half),
    .overlay_check          (overlay_check),
    .overlay_mask           (overlay_mask),
    .access_valid           (access_valid),
    .access_merge           (access_merge),
    .access_address         (access_address),
    .access_id              (access_id),
    .access_half            (access_half),
    .access_grant           (access_grant),
    .merge_write            (merge_write),
    .merge_check            (cb_op_check),
    .merge_mask             (cb_op_mask),
    .merge_write_grant      (merge_write_grant),
    .writeback_read_request (writeback_read_request),
    .writeback_read_address (writeback_read_address),
    .writeback_read_grant   (writeback_read_grant),
    .replay_request         (replay_request),
    .replay_address         (replay_address),
    .replay_id              (replay_id),
    .replay_half            (replay_half),
    .replay_grant           (replay_grant),
    .ram_ce                 (ram_ce),
    .ram_we                 (ram_we),
    .ram_addr               (ram_addr),
    .ram_wdata              (ram_wdata),
    .ram_rdata              (ram_rdata),
    .cb_res_valid           (cb_res_valid),
    .cb_res_id              (cb_res_id),
    .cb_res_hit             (cb_res_hit),
    .cb_res_check           (cb_res_check),
    .busy                   (port_busy)
  );

  iecc_bank_writeback u_writeback (
    .clk               (clk),
    .rst_n             (rst_n),
    .memory_pending    (memory_pending),
    .memory_writeback  (memory_writeback),
    .memory_set        (memory_set),
    .memory_way        (memory_way),
    .memory_victim_tag (memory_victim_tag),
    .writeback_started (writeback_started),
    .writeback_done    (writeback_done),
    .fill_started      (fill_started),
    .fill_issued       (fill_issued),
    .flush_request     (flush_request),
    .flush_line        (flush_line),
    .flush_taken       (flush_taken),
    .tag_request       (memory_tag_request),
    .tag_address       (memory_tag_address),
    .tag_grant         (~deciding),
    .tag_rdata         (tag_rdata),
    .read_request      (writeback_read_request),
    .read_address      (writeback_read_address),
    .read_grant        (writeback_read_grant),
    .ram_rdata         (ram_rdata),
    .cb_mem_valid      (cb_mem_valid),
    .cb_mem_ready      (cb_mem_ready),
    .cb_mem_write      (cb_mem_write),
    .cb_mem_set        (cb_mem_set),
    .cb_mem_tag        (cb_mem_tag),
    .cb_mem_word       (cb_mem_word),
    .cb_mem_wdata      (cb_mem_wdata),
    .busy              (memory_busy)
  );

  assign flush_quiet = op_idle & ~access_valid & entries_empty & ~memory_busy;

  iecc_bank_flush u_flush (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
    .quiet          (flush_quiet),
    .line_dirty     (flush_line_dirty),
    .line           (flush_line),
    .request        (flush_request),
    .taken          (flush_taken),
    .writeback_done (writeback_done),
    .memory_busy    (memory_busy),
    .invalidate     (flush_invalidate)
  );

  // Tag macro port. The memory request port reads in a cycle that it claimed one cycle ahead,
  // never right after a decision because that cycle may write the tag pair, and the op's own
  // tag read waits for it.
  assign memory_tag_read = memory_tag_request;
  assign tag_ce          = op_tag_read | op_tag_write | memory_tag_read;
  assign tag_we          = op_tag_write;
  assign tag_addr        = memory_tag_read ? memory_tag_address : allocate ? op_set : cb_op_set;
  assign tag_wdata       = op_tag_wdata;

  iecc_tag_ram u_tag_ram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  iecc_data_ram u_data_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // memory work outstanding, or an op on cb_op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_mem_busy <= 1'b0;
    end else begin
      cb_mem_busy <= ~op_idle | access_valid | ~entries_empty | memory_busy | port_busy | flush_start | flush_busy;
    end
  end

endmodule
