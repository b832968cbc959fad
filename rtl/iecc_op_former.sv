// Cache operation former and op FIFO.
// Each accepted beat is turned into at most one bank operation, in request order: a
// lookup for a read (shared by consecutive reads of one data line) or a partial write,
// and a merge for a full write. Full writes of one data line with rising beat index
// are combined in the pending register, which is closed in any cycle it does not
// absorb the accepted beat and then moves to the 4-entry op FIFO. With nothing older
// waiting, the closing op, or a new lookup, goes straight to the bank port.
module iecc_op_former #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,

  input  logic         beat_valid,
  input  logic [39:4]  beat_addr,
  input  logic         beat_write,
  input  logic         beat_partial,
  input  logic         beat_addr_error,
  input  logic [1:0]   beat_full_half,
  input  logic [15:0]  beat_check,
  output logic         beat_take,
  output logic         beat_shares,
  output logic         beat_rmw_slot,

  input  logic         queue_full,
  input  logic [1:0]   rmw_free,
  output logic         rmw_alloc,

  output logic         op_valid,
  output logic         op_kind,
  output logic [36:6]  op_line,
  output logic [63:0]  op_check,
  output logic [7:0]   op_mask,
  output logic [4:0]   op_id,
  output logic         op_rmw,
  output logic         op_slot,
  input  logic         op_pop,

  output logic         empty
);

  localparam int OP_WIDTH = 1 + 31 + 64 + 8 + 5 + 1 + 1;
  localparam logic [4:0] LAST_ID = 5'(QUEUE_DEPTH - 1);

  logic [1:0]          beat_index;
  logic                beat_read;
  logic                beat_full_write;
  logic                beat_partial_write;
  logic                makes_lookup;
  logic                makes_op;
  logic [63:0]         check_placed;
  logic [7:0]          mask_placed;

  logic                last_read_valid;
  logic [36:6]         last_read_line;
  logic [4:0]          alloc_id;

  logic                pending_valid;
  logic                pending_kind;
  logic [36:6]         pending_line;
  logic [63:0]         pending_check;
  logic [7:0]          pending_mask;
  logic [1:0]          pending_last_beat;
  logic [4:0]          pending_id;
  logic                pending_rmw;
  logic                pending_slot;

  logic                fifo_full;
  logic                fifo_not_empty;
  logic                pending_empty_merge;
  logic                pending_free;
  logic                combine;
  logic                merge_in;
  logic                start;
  logic                pending_close;
  logic                offer;
  logic                bypass;
  logic                direct;
  logic                direct_taken;
  logic                fifo_push;
  logic [OP_WIDTH-1:0] fifo_head;

  // Beat kinds
  assign beat_index = beat_addr[5:4];
  assign beat_read = beat_valid && !beat_write && !beat_addr_error;
  assign beat_full_write = beat_valid && beat_write && !beat_partial && !beat_addr_error;
  assign beat_partial_write = beat_valid && beat_partial && !beat_addr_error;

  // Data beats below carve_base have address bits 39:37 clear, so bits 36:6 name the line
  assign beat_shares = beat_read && last_read_valid && (beat_addr[36:6] == last_read_line);
  assign makes_lookup = (beat_read && !beat_shares) || beat_partial_write;
  assign makes_op = makes_lookup || beat_full_write;

  assign check_placed = beat_full_write ? (64'(beat_check) << (16 * beat_index)) : 64'h0;
  assign mask_placed = beat_full_write ? (8'(beat_full_half) << (2 * beat_index)) : 8'h00;

  // Accept and combine
  assign pending_empty_merge = pending_kind && (pending_mask == 8'h00);
  assign pending_free = !pending_valid || pending_empty_merge || !fifo_full;
  assign combine = beat_full_write && pending_valid && pending_kind
                   && (beat_addr[36:6] == pending_line) && (beat_index > pending_last_beat);

  assign beat_rmw_slot = !rmw_free[0];
  assign beat_take = beat_valid && !queue_full
                     && (!beat_partial_write || (rmw_free != 2'b00))
                     && (combine || pending_free);
  assign rmw_alloc = beat_take && beat_partial_write;

  assign merge_in = beat_take && combine;
  assign start = beat_take && !combine && makes_op && !direct_taken;
  assign pending_close = pending_valid && !merge_in && pending_free;

  // A merge whose beats touched no half is dropped rather than sent
  assign offer = pending_close && !pending_empty_merge;
  assign bypass = offer && !fifo_not_empty && op_pop;
  assign fifo_push = offer && !bypass;

  // A lookup skips the pending register when no op is ahead of it
  assign direct = beat_take && makes_lookup && !pending_valid && !fifo_not_empty;
  assign direct_taken = direct && op_pop;

  // Shared lookups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_valid <= 1'b0;
    end else if (!cfg_enable) begin
      last_read_valid <= 1'b0;
    end else if (beat_take) begin
      last_read_valid <= beat_read;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      last_read_line <= beat_addr[36:6];
    end
  end

  // Result slot ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_id <= 5'd0;
    end else if (beat_take && makes_lookup) begin
      alloc_id <= (alloc_id == LAST_ID) ? 5'd0 : alloc_id + 5'd1;
    end
  end

  // Pending operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (start) begin
      pending_valid <= 1'b1;
    end else if (pending_close) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pending_kind <= beat_full_write;
      pending_line <= beat_addr[36:6];
      pending_check <= check_placed;
      pending_mask <= mask_placed;
      pending_last_beat <= beat_index;
      pending_id <= alloc_id;
      pending_rmw <= beat_partial_write;
      pending_slot <= beat_rmw_slot;
    end else if (merge_in) begin
      pending_check <= pending_check | check_placed;
      pending_mask <= pending_mask | mask_placed;
      pending_last_beat <= beat_index;
    end
  end

  // Op FIFO
  iecc_chan_fifo #(
    .WIDTH(OP_WIDTH),
    .DEPTH(4)
  ) u_op_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (fifo_push),
    .push_data({pending_kind, pending_line, pending_check, pending_mask, pending_id, pending_rmw, pending_slot}),
    .pop      (op_pop && fifo_not_empty),
    .head     (fifo_head),
    .not_empty(fifo_not_empty),
    .full     (fifo_full)
  );

  // Op output: FIFO head, closing pending op, or direct lookup
  always_comb begin
    if (fifo_not_empty) begin
      {op_kind, op_line, op_check, op_mask, op_id, op_rmw, op_slot} = fifo_head;
    end else if (pending_valid) begin
      {op_kind, op_line, op_check, op_mask, op_id, op_rmw, op_slot} =
        {pending_kind, pending_line, pending_check, pending_mask, pending_id, pending_rmw, pending_slot};
    end else begin
      {op_kind, op_line, op_check, op_mask, op_id, op_rmw, op_slot} =
        {1'b0, beat_addr[36:6], 64'h0, 8'h00, alloc_id, beat_partial_write, beat_rmw_slot};
    end
  end

  assign op_valid = fifo_not_empty || offer || direct;
  assign empty = !pending_valid && !fifo_not_empty;

endmodule
