// One miss-buffer entry: the line being filled and two waiting lookups.
// The entry compares itself with the registered op while the tags are read, so the pipeline
// only has to pick the entry of the way that matched. Waiting lookups are replayed from the
// top of their stack once the line is in the data macro.
module iecc_bank_miss_entry (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_kind,
  input  logic [4:0]  op_set,
  input  logic [1:0]  op_word,
  input  logic        op_half,
  input  logic [4:0]  op_id,

  input  logic        allocate,
  input  logic        allocate_way,
  input  logic        allocate_writeback,
  input  logic        attach_lookup,

  input  logic        fill_done,
  input  logic        writeback_started,
  input  logic        fill_started,
  input  logic        replay_grant,
  input  logic        complete,

  output logic        busy,
  output logic        filled,
  output logic        issued,
  output logic        writeback,
  output logic [4:0]  set,
  output logic        way,

  output logic [1:0]  way_match,
  output logic        joinable,
  output logic        absorbable,

  output logic        has_waiters,
  output logic [1:0]  replay_word,
  output logic [4:0]  replay_id,
  output logic        replay_half
);

  logic [1:0]      waiter_count;
  logic [1:0][4:0] waiter_id;
  logic [1:0][1:0] waiter_word;
  logic [1:0]      waiter_half;
  logic            top_slot;
  logic            set_match;
  logic            line_free;

  assign set_match  = busy && set == op_set;
  assign way_match  = {set_match & way, set_match & ~way};
  assign joinable   = !filled && waiter_count != 2'd2;
  assign absorbable = !filled && line_free;

  // a merge must not be seen by a lookup of its data line that came before it
  always_comb begin
    line_free = 1'b1;
    for (int k = 0; k < 2; k++) begin
      if (2'(k) < waiter_count && waiter_word[k] == op_word && waiter_half[k] == op_half) begin
        line_free = 1'b0;
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      filled       <= 1'b0;
      issued       <= 1'b0;
      writeback    <= 1'b0;
      waiter_count <= '0;
    end else begin
      if (allocate) begin
        busy         <= 1'b1;
        filled       <= 1'b0;
        issued       <= 1'b0;
        writeback    <= allocate_writeback;
        waiter_count <= op_kind ? 2'd0 : 2'd1;
      end
      if (attach_lookup) begin
        waiter_count <= waiter_count + 2'd1;
      end
      if (writeback_started) begin
        writeback <= 1'b0;
      end
      if (fill_started) begin
        issued <= 1'b1;
      end
      if (fill_done) begin
        filled <= 1'b1;
      end
      if (replay_grant) begin
        waiter_count <= waiter_count - 2'd1;
      end
      if (complete) begin
        busy <= 1'b0;
      end
    end
  end

  // line and waiters
  always_ff @(posedge clk) begin
    if (allocate) begin
      set            <= op_set;
      way            <= allocate_way;
      waiter_id[0]   <= op_id;
      waiter_word[0] <= op_word;
      waiter_half[0] <= op_half;
    end
    if (attach_lookup) begin
      waiter_id[waiter_count[0]]   <= op_id;
      waiter_word[waiter_count[0]] <= op_word;
      waiter_half[waiter_count[0]] <= op_half;
    end
  end

  // replay from the top of the stack
  assign top_slot    = waiter_count[1];
  assign has_waiters = waiter_count != 2'd0;
  assign replay_word = waiter_word[top_slot];
  assign replay_id   = waiter_id[top_slot];
  assign replay_half = waiter_half[top_slot];

endmodule
