// Controller response path: tracker match, syndrome, correction and fabric response.
// Each beat is judged matched or spurious at its ctl_rsp handshake, from the reads then
// outstanding, and carries that flag through the input register. A matched beat is paired
// with the tracker head on the cycle after its input register.
// Fill beats leave for the bank at once, data and RMW beats take the syndrome and
// correction registers, and a LOCAL head (address-error read) enters the pipeline
// without a response. A stall of the fabric response freezes every stage but fills.
module iecc_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain_done,

  input  logic         ctl_rsp_valid,
  output logic         ctl_rsp_ready,
  input  logic [127:0] ctl_rsp_rdata,

  input  logic         track_valid,
  input  logic [1:0]   track_kind,
  input  logic [15:0]  track_check,
  input  logic         track_slot,
  input  logic [36:4]  track_addr,
  input  logic         track_next_local,
  input  logic         track_after_local,
  input  logic         track_none_sent,
  output logic         track_pop,
  output logic         read_arrived,

  output logic         cb_fill_valid,
  output logic [127:0] cb_fill_data,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [127:0] fab_rsp_rdata,
  output logic [1:0]   fab_rsp_status,

  output logic         old_valid,
  output logic         old_slot,
  output logic [127:0] old_data,
  output logic [1:0]   old_uncorrectable,

  output logic         event_correctable,
  output logic         event_uncorrectable,
  output logic [39:0]  event_addr,
  output logic         event_spurious,

  output logic         empty
);

  localparam logic [1:0] KIND_RMW = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;
  localparam logic [1:0] KIND_LOCAL = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_ADDR_ERROR = 2'd3;

  logic         ring_valid;
  logic         ring_take;
  logic         ring_empty;
  logic         ring_full;
  logic         ring_open;
  logic         local_ahead;
  logic [127:0] ring_data;
  logic         ring_spurious;

  logic         advance;
  logic         head_local;
  logic         matched;
  logic         spurious;
  logic         fill_go;
  logic         decode_go;
  logic         local_go;
  logic [15:0]  computed_check;

  logic         syndrome_valid;
  logic         syndrome_local;
  logic         syndrome_rmw;
  logic         syndrome_slot;
  logic [36:4]  syndrome_addr;
  logic [127:0] syndrome_data;
  logic [15:0]  syndrome;

  logic [127:0] corrected;
  logic [1:0]   correctable;
  logic [1:0]   uncorrectable;

  logic         result_valid;
  logic         result_local;
  logic         result_rmw;
  logic         result_slot;
  logic [36:4]  result_addr;
  logic [127:0] result_data;
  logic [1:0]   result_status;
  logic [1:0]   result_uncorrectable;

  logic         respond;
  logic         stage_empty;

  // Each LOCAL beat takes a response slot. We hold ctl_rsp_ready low once the responses
  // needed to reach a LOCAL head are already here, so the next data beat waits in the
  // controller rather than in our input register, and its four-register latency holds.
  assign local_ahead = (track_valid && (track_kind == KIND_LOCAL))
                       || (track_next_local && (!ring_empty || ctl_rsp_ready))
                       || (track_after_local && (ring_full || (!ring_empty && ctl_rsp_ready)));
  assign ring_open = !drain_done && !local_ahead;

  // Input register
  iecc_input_ring #(
    .WIDTH(129)
  ) u_ring (
    .clk      (clk),
    .rst_n    (rst_n),
    .open     (ring_open),
    .in_valid (ctl_rsp_valid),
    .in_ready (ctl_rsp_ready),
    .in_data  ({track_none_sent, ctl_rsp_rdata}),
    .out_valid(ring_valid),
    .out_data ({ring_spurious, ring_data}),
    .out_take (ring_take),
    .empty    (ring_empty),
    .full     (ring_full)
  );

  // Tracker match
  assign head_local = track_valid && (track_kind == KIND_LOCAL);
  assign matched = ring_valid && !head_local && !ring_spurious;
  assign spurious = ring_valid && !head_local && ring_spurious;
  assign fill_go = matched && (track_kind == KIND_FILL);
  assign decode_go = matched && (track_kind != KIND_FILL) && advance;
  assign local_go = head_local && advance;

  assign ring_take = spurious || fill_go || decode_go;
  assign track_pop = local_go || fill_go || decode_go;
  assign read_arrived = ctl_rsp_valid && ctl_rsp_ready && !track_none_sent;
  assign event_spurious = spurious;

  // Fill beats to the bank
  always_ff @(posedge clk) begin
    if (fill_go) begin
      cb_fill_data <= ring_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_fill_valid <= 1'b0;
    end else begin
      cb_fill_valid <= fill_go;
    end
  end

  // Syndrome register
  iecc_hsiao_encode u_encode_low (
    .data (ring_data[63:0]),
    .check(computed_check[7:0])
  );

  iecc_hsiao_encode u_encode_high (
    .data (ring_data[127:64]),
    .check(computed_check[15:8])
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      syndrome_local <= head_local;
      syndrome_rmw <= (track_kind == KIND_RMW);
      syndrome_slot <= track_slot;
      syndrome_addr <= track_addr;
      syndrome_data <= ring_data;
      syndrome <= head_local ? 16'h0000 : (track_check ^ computed_check);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else if (advance) begin
      syndrome_valid <= decode_go || local_go;
    end
  end

  // Correction register
  iecc_hsiao_correct u_correct_low (
    .data         (syndrome_data[63:0]),
    .syndrome     (syndrome[7:0]),
    .corrected    (corrected[63:0]),
    .correctable  (correctable[0]),
    .uncorrectable(uncorrectable[0])
  );

  iecc_hsiao_correct u_correct_high (
    .data         (syndrome_data[127:64]),
    .syndrome     (syndrome[15:8]),
    .corrected    (corrected[127:64]),
    .correctable  (correctable[1]),
    .uncorrectable(uncorrectable[1])
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      result_local <= syndrome_local;
      result_rmw <= syndrome_rmw;
      result_slot <= syndrome_slot;
      result_addr <= syndrome_addr;
      result_data <= syndrome_local ? 128'h0 : corrected;
      result_uncorrectable <= uncorrectable;
      if (syndrome_local) begin
        result_status <= STATUS_ADDR_ERROR;
      end else if (uncorrectable != 2'b00) begin
        result_status <= STATUS_UNCORRECTABLE;
      end else if (correctable != 2'b00) begin
        result_status <= STATUS_CORRECTED;
      end else begin
        result_status <= STATUS_OK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (advance) begin
      result_valid <= syndrome_valid;
    end
  end

  // RMW old beats
  assign old_valid = result_valid && result_rmw && !result_local && advance;
  assign old_slot = result_slot;
  assign old_data = result_data;
  assign old_uncorrectable = result_uncorrectable;

  // Error events
  assign event_correctable = result_valid && !result_local && advance
                             && (result_status == STATUS_CORRECTED);
  assign event_uncorrectable = result_valid && !result_local && advance
                               && (result_status == STATUS_UNCORRECTABLE);
  assign event_addr = {3'b000, result_addr, 4'h0};

  // Output register
  assign respond = result_valid && (result_local || !result_rmw) && advance;

  iecc_output_stage #(
    .WIDTH     (130),
    .RESET_MASK({2'b11, 128'b0})
  ) u_response (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (respond),
    .in_ready (advance),
    .in_data  ({result_status, result_data}),
    .out_valid(fab_rsp_valid),
    .out_ready(fab_rsp_ready),
    .out_data ({fab_rsp_status, fab_rsp_rdata}),
    .empty    (stage_empty)
  );

  assign empty = ring_empty && !syndrome_valid && !result_valid && stage_empty && !cb_fill_valid;

endmodule
