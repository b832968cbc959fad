// Valid, dirty and LRU flops of the 64 lines of one cache bank
module iecc_bank_lines (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [4:0] op_set,
  output logic [1:0] set_valid,
  output logic [1:0] set_dirty,
  output logic       set_lru,

  input  logic       hit_update,
  input  logic       hit_way,
  input  logic       hit_merge,

  input  logic       allocate,
  input  logic       allocate_way,
  input  logic       allocate_dirty,

  input  logic       absorb,
  input  logic       absorb_way,

  input  logic       complete,
  input  logic [4:0] complete_set,
  input  logic       complete_way,

  input  logic       flush_busy,
  input  logic [5:0] flush_line,
  output logic       flush_line_dirty,
  input  logic       flush_invalidate,

  input  logic       entries_busy,
  output logic       any_valid
);

  logic [63:0] valid;
  logic [63:0] dirty;
  logic [31:0] lru;
  logic        absorb_pending;
  logic        dirty_write;
  logic        dirty_way;
  logic        dirty_value;
  logic [5:0]  dirty_line;
  logic [5:0]  complete_line;
  logic [4:0]  read_set;

  // A filling way keeps whatever valid bit it had, because every use of valid is masked by
  // the miss buffer's filling match, and dirty counts only where valid is set. So valid has
  // one write port, at completion, and dirty one, for the op's line.
  //
  // An absorbed merge marks its filling line one cycle late, to keep the attach check off the
  // dirty flops. Nothing reads that bit before then, and the op's set and way hold until the
  // next tag read, which comes later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absorb_pending <= 1'b0;
    end else begin
      absorb_pending <= absorb;
    end
  end

  assign dirty_write   = (hit_update & hit_merge) | allocate | absorb_pending;
  assign dirty_way     = allocate ? allocate_way : absorb_pending ? absorb_way : hit_way;
  assign dirty_value   = ~allocate | allocate_dirty;
  assign dirty_line    = {op_set, dirty_way};
  assign complete_line = {complete_set, complete_way};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int line = 0; line < 64; line++) begin
        if (flush_invalidate) begin
          valid[line] <= 1'b0;
        end else if (complete && complete_line == 6'(line)) begin
          valid[line] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      for (int line = 0; line < 64; line++) begin
        if (dirty_write && dirty_line == 6'(line)) begin
          dirty[line] <= dirty_value;
        end
      end
    end
  end

  // replacement order, a hit wins over a fill completing in the same set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru <= '0;
    end else begin
      for (int set = 0; set < 32; set++) begin
        if (hit_update && op_set == 5'(set)) begin
          lru[set] <= ~hit_way;
        end else if (complete && complete_set == 5'(set)) begin
          lru[set] <= ~complete_way;
        end
      end
    end
  end

  // a line being filled counts as held, so the carve-out base stays locked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_valid <= 1'b0;
    end else begin
      any_valid <= (|valid) | entries_busy;
    end
  end

  // the flush walk reads through the op's port, since no op runs during a flush
  assign read_set         = flush_busy ? flush_line[5:1] : op_set;
  assign set_valid        = valid[{read_set, 1'b0} +: 2];
  assign set_dirty        = dirty[{read_set, 1'b0} +: 2];
  assign set_lru          = lru[op_set];
  assign flush_line_dirty = set_valid[flush_line[0]] & set_dirty[flush_line[0]];

endmodule
