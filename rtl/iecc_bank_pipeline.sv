// Operation pipeline of one cache bank, one operation at a time.
// We work on the op straight from the partition's cb_op register, which holds it until
// cb_op_ready, and raise cb_op_ready for one cycle once we are done with it. The set's tags
// are read, and one cycle later the hit, wait or miss decision is registered: a hit leaves
// its data access in the access register, a miss allocates an entry and rewrites the tag pair
// at once, and a wait attaches the op to its entry in the cycle after. An op that cannot go
// on reads its tags again.
module iecc_bank_pipeline (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cb_op_valid,
  output logic        cb_op_ready,
  input  logic        cb_op_kind,
  input  logic [4:0]  cb_op_set,
  input  logic [22:0] cb_op_tag,
  input  logic [1:0]  cb_op_word,
  input  logic        cb_op_half,
  input  logic [4:0]  cb_op_id,

  output logic        op_idle,
  output logic        deciding,

  input  logic        tag_held,
  output logic        tag_read,
  output logic        tag_write,
  output logic [45:0] tag_wdata,
  input  logic [45:0] tag_rdata,

  input  logic [1:0]  set_valid,
  input  logic [1:0]  set_filling,
  input  logic [1:0]  set_dirty,
  input  logic        set_lru,

  input  logic [1:0]  joinable_ways,
  input  logic [1:0]  absorbable_ways,
  input  logic        entries_full,
  input  logic        overlay_free,
  input  logic        victim_room,
  input  logic        fill_expected,
  input  logic        flush_hold,

  output logic        hit_update,
  output logic        hit_way,
  output logic        allocate,
  output logic        allocate_way,
  output logic        allocate_writeback,
  output logic        allocate_overlay,
  output logic [22:0] victim_tag,
  output logic        attach_lookup,
  output logic        attach_merge,
  output logic        waiting_way,

  output logic        access_valid,
  output logic        access_merge,
  output logic [7:0]  access_address,
  output logic [4:0]  access_id,
  output logic        access_half,
  input  logic        access_grant,
  output logic        merge_write,
  input  logic        merge_write_grant
);

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] DECIDE      = 3'd1;
  localparam logic [2:0] ATTACH      = 3'd2;
  localparam logic [2:0] MERGE_READ  = 3'd3;
  localparam logic [2:0] MERGE_WRITE = 3'd4;
  localparam logic [2:0] MERGE_LAST  = 3'd5;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        waiting_op;
  logic        free_to_decide;
  logic        attachable;
  logic        op_done;

  logic [1:0]  tag_equal;
  logic [1:0]  hit_ways;
  logic [1:0]  waiting_ways;
  logic        hit;
  logic        waiting;

  logic [1:0]  free_ways;
  logic [1:0]  open_ways;
  logic        victim_way;
  logic        allocatable;

  // an op shown with cb_op_ready high is the one just finished
  assign waiting_op = cb_op_valid & ~cb_op_ready;
  assign deciding   = state == DECIDE;

  // tag compare
  assign tag_equal[0] = tag_rdata[22:0] == cb_op_tag;
  assign tag_equal[1] = tag_rdata[45:23] == cb_op_tag;
  assign hit_ways     = set_valid & ~set_filling & tag_equal;
  assign waiting_ways = set_filling & tag_equal;
  assign hit          = |hit_ways;
  assign waiting      = |waiting_ways;

  // victim: a free way, else the LRU way, else the other way, never a filling way
  assign free_ways   = ~set_valid & ~set_filling;
  assign open_ways   = ~set_filling;
  assign victim_way  = free_ways[0] ? 1'b0 : free_ways[1] ? 1'b1 : open_ways[set_lru] ? set_lru : ~set_lru;
  assign allocatable = |open_ways & (~allocate_writeback | victim_room);

  // A lookup still waiting for its data read holds the access register, and we decide
  // nothing until it is read, so no line can become a victim under a pending read.
  assign free_to_decide     = deciding & ~access_valid;
  assign hit_update         = free_to_decide & hit;
  assign hit_way            = hit_ways[1];
  assign allocate           = free_to_decide & ~hit & ~waiting & allocatable;
  assign allocate_way       = victim_way;
  assign allocate_writeback = set_valid[victim_way] & set_dirty[victim_way];
  assign allocate_overlay   = allocate & cb_op_kind & overlay_free;
  assign victim_tag         = victim_way ? tag_rdata[45:23] : tag_rdata[22:0];

  // the tag pair is rewritten at the decision, while the macro still shows it
  assign tag_read  = state == IDLE && waiting_op && !entries_full && !flush_hold && !tag_held;
  assign tag_write = allocate;
  assign tag_wdata = victim_way ? {cb_op_tag, tag_rdata[22:0]} : {tag_rdata[45:23], cb_op_tag};

  // attach one cycle after the decision, or decide again
  assign attachable    = cb_op_kind ? absorbable_ways[waiting_way] : joinable_ways[waiting_way];
  assign attach_lookup = state == ATTACH && !cb_op_kind && attachable;
  assign attach_merge  = state == ATTACH && cb_op_kind && attachable;

  always_comb begin
    state_next = state;
    op_done    = 1'b0;
    case (state)
      IDLE: begin
        if (tag_read) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (hit_update) begin
          state_next = cb_op_kind ? MERGE_READ : IDLE;
          op_done    = !cb_op_kind;
        end else if (free_to_decide && waiting) begin
          state_next = ATTACH;
        end else begin
          state_next = IDLE;
          op_done    = allocate && (!cb_op_kind || overlay_free);
        end
      end
      ATTACH: begin
        state_next = IDLE;
        op_done    = attachable;
      end
      MERGE_READ: begin
        if (access_grant) begin
          state_next = fill_expected ? MERGE_WRITE : MERGE_LAST;
          op_done    = !fill_expected;
        end
      end
      MERGE_WRITE: begin
        state_next = merge_write_grant ? IDLE : MERGE_READ;
        op_done    = merge_write_grant;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // A merge is done once its write is sure, which is at its read when no fill read is out,
  // because then no fill beat can take the write slot. The write itself then comes at the
  // edge that takes the op, while cb_op_check still holds its bytes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      cb_op_ready <= 1'b0;
    end else begin
      state       <= state_next;
      cb_op_ready <= op_done;
    end
  end

  always_ff @(posedge clk) begin
    if (deciding) begin
      waiting_way <= waiting_ways[1];
    end
  end

  // access register, re-armed when a fill beat takes a merge's write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else if (hit_update || (state == MERGE_WRITE && !merge_write_grant)) begin
      access_valid <= 1'b1;
    end else if (access_grant) begin
      access_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_update) begin
      access_merge   <= cb_op_kind;
      access_address <= {cb_op_set, hit_way, cb_op_word};
      access_id      <= cb_op_id;
      access_half    <= cb_op_half;
    end
  end

  assign op_idle     = state == IDLE && !waiting_op;
  assign merge_write = state == MERGE_WRITE || state == MERGE_LAST;

endmodule
