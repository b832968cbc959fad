// Operation pipeline of one cache bank, one operation at a time.
// The set's tags are read from the partition's cb_op register, which holds the op until
// cb_op_ready, and at that edge we copy the op's set, tag, word, half and kind into the op
// register. The hit, wait or miss decision is taken from the op register, the tag output and
// the line flops, and only its outcome is registered. Every state change of the decision then
// happens one cycle later from those flops: a hit updates its line, a miss allocates an entry
// and rewrites the tag pair, and a wait attaches the op to its entry or reads the tags again.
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

  output logic        op_kind,
  output logic [4:0]  op_set,
  output logic [1:0]  op_word,
  output logic        op_half,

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
  input  logic        attach_open,
  input  logic        entries_full,
  input  logic        overlay_free,
  input  logic        victim_room,
  input  logic        fill_expected,
  input  logic        flush_hold,

  output logic        free_to_decide,
  output logic        decide_way,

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
  logic        attachable;
  logic        attach_fit;
  logic        op_done;

  logic [22:0] op_tag;
  logic [45:0] read_tags;

  logic [1:0]  tag_equal;
  logic [1:0]  hit_ways;
  logic [1:0]  waiting_ways;
  logic        hit;
  logic        waiting;
  logic        hit_now;
  logic        allocate_now;

  logic [1:0]  free_ways;
  logic [1:0]  open_ways;
  logic        victim_way;
  logic        victim_dirty;
  logic        allocatable;

  // an op shown with cb_op_ready high is the one just finished
  assign waiting_op = cb_op_valid & ~cb_op_ready;
  assign deciding   = state == DECIDE;

  // Nothing may read or write the tag macro while the pair of the last allocation is
  // written, and an op that could not go on reads its tags again only after that write.
  assign tag_read  = state == IDLE && waiting_op && !entries_full && !flush_hold && !tag_held && !allocate;
  assign tag_write = allocate;
  assign tag_wdata = allocate_way ? {op_tag, read_tags[22:0]} : {read_tags[45:23], op_tag};

  // op register
  always_ff @(posedge clk) begin
    if (tag_read) begin
      op_kind <= cb_op_kind;
      op_set  <= cb_op_set;
      op_tag  <= cb_op_tag;
      op_word <= cb_op_word;
      op_half <= cb_op_half;
    end
  end

  // tag compare
  assign tag_equal[0] = tag_rdata[22:0] == op_tag;
  assign tag_equal[1] = tag_rdata[45:23] == op_tag;
  assign hit_ways     = set_valid & ~set_filling & tag_equal;
  assign waiting_ways = set_filling & tag_equal;
  assign hit          = |hit_ways;
  assign waiting      = |waiting_ways;

  // victim: a free way, else the LRU way, else the other way, never a filling way
  assign free_ways    = ~set_valid & ~set_filling;
  assign open_ways    = ~set_filling;
  assign victim_way   = free_ways[0] ? 1'b0 : free_ways[1] ? 1'b1 : open_ways[set_lru] ? set_lru : ~set_lru;
  assign victim_dirty = set_valid[victim_way] & set_dirty[victim_way];
  assign allocatable  = |open_ways & (~victim_dirty | victim_room);

  // A lookup still waiting for its data read holds the access register, and we decide
  // nothing until it is read, so no line can become a victim under a pending read.
  assign free_to_decide    = deciding & ~access_valid;
  assign hit_now           = free_to_decide & hit;
  assign allocate_now      = free_to_decide & ~hit & ~waiting & allocatable;
  assign decide_way        = waiting_ways[1];

  // registered outcome of the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_update       <= 1'b0;
      allocate         <= 1'b0;
      allocate_overlay <= 1'b0;
    end else begin
      hit_update       <= hit_now;
      allocate         <= allocate_now;
      allocate_overlay <= allocate_now & op_kind & overlay_free;
    end
  end

  always_ff @(posedge clk) begin
    if (free_to_decide) begin
      hit_way            <= hit_ways[1];
      allocate_way       <= victim_way;
      allocate_writeback <= victim_dirty;
      read_tags          <= tag_rdata;
      waiting_way        <= waiting_ways[1];
      attach_fit         <= op_kind ? absorbable_ways[waiting_ways[1]] : joinable_ways[waiting_ways[1]];
    end
  end

  assign victim_tag = allocate_way ? read_tags[45:23] : read_tags[22:0];

  // The entry may have filled, or the fill beat of the merge's word may have come, since the
  // decision, so the miss buffer checks the entry again in the attach cycle.
  assign attachable    = attach_fit & attach_open;
  assign attach_lookup = state == ATTACH && !op_kind && attachable;
  assign attach_merge  = state == ATTACH && op_kind && attachable;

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
        if (hit_now) begin
          state_next = op_kind ? MERGE_READ : IDLE;
          op_done    = !op_kind;
        end else if (free_to_decide && waiting) begin
          state_next = ATTACH;
        end else begin
          state_next = IDLE;
          op_done    = allocate_now && (!op_kind || overlay_free);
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

  // access register, re-armed when a fill beat takes a merge's write slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else if (hit_now || (state == MERGE_WRITE && !merge_write_grant)) begin
      access_valid <= 1'b1;
    end else if (access_grant) begin
      access_valid <= 1'b0;
    end
  end

  // loaded at every decision, and used only when the decision was a hit
  always_ff @(posedge clk) begin
    if (free_to_decide) begin
      access_merge   <= op_kind;
      access_address <= {op_set, hit_ways[1], op_word};
      access_id      <= cb_op_id;
      access_half    <= op_half;
    end
  end

  assign op_idle     = state == IDLE && !waiting_op && !allocate && !hit_update;
  assign merge_write = state == MERGE_WRITE || state == MERGE_LAST;

endmodule
