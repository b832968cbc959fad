// Bank operation port: RMW merges first, then the op FIFO head unless an RMW holds it
module iecc_op_send (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                op_valid,
  input  logic                op_kind,
  input  logic [36:6]         op_line,
  input  logic [63:0]         op_check,
  input  logic [7:0]          op_mask,
  input  logic [4:0]          op_id,
  input  logic                op_rmw,
  input  logic                op_slot,
  output logic                op_pop,

  input  logic [1:0]          rmw_busy,
  input  logic [1:0]          rmw_lookup_sent,
  input  logic [1:0]          rmw_merged,
  input  logic [1:0]          rmw_merge_sent,
  input  logic [1:0][36:4]    rmw_addr,
  input  logic [1:0][15:0]    rmw_check,
  output logic [1:0]          lookup_sent_pulse,
  output logic [1:0]          merge_sent_pulse,

  output logic                cb_op_valid,
  input  logic                cb_op_ready,
  output logic                cb_op_kind,
  output logic [4:0]          cb_op_set,
  output logic [22:0]         cb_op_tag,
  output logic [1:0]          cb_op_word,
  output logic                cb_op_half,
  output logic [63:0]         cb_op_check,
  output logic [7:0]          cb_op_mask,
  output logic [4:0]          cb_op_id,
  output logic                op_stage_empty
);

  localparam int OP_WIDTH = 1 + 31 + 64 + 8 + 5;

  logic                send_ready;
  logic                send_valid;
  logic [OP_WIDTH-1:0] send_data;
  logic [1:0]          merge_pending;
  logic                merge_slot;
  logic                merge_go;
  logic [1:0]          held;
  logic                head_go;
  logic [36:4]         merge_addr;
  logic [1:0]          merge_beat;

  // RMW merges
  assign merge_pending = rmw_merged & ~rmw_merge_sent;
  assign merge_slot = !merge_pending[0];
  assign merge_go = send_ready && (merge_pending != 2'b00);
  assign merge_addr = rmw_addr[merge_slot];
  assign merge_beat = merge_addr[5:4];

  // A younger op on the line of an RMW whose merge is still unsent waits behind it
  for (genvar s = 0; s < 2; s++) begin : gen_hold
    assign held[s] = rmw_busy[s] && rmw_lookup_sent[s] && !rmw_merge_sent[s]
                     && (rmw_addr[s][36:6] == op_line);
  end

  assign head_go = send_ready && !merge_go && op_valid && (held == 2'b00);
  assign op_pop = head_go;

  for (genvar s = 0; s < 2; s++) begin : gen_pulse
    assign lookup_sent_pulse[s] = head_go && op_rmw && (op_slot == s);
    assign merge_sent_pulse[s] = merge_go && (merge_slot == s);
  end

  // Operation register
  always_comb begin
    if (merge_go) begin
      send_data = {1'b1, merge_addr[36:6], 64'(rmw_check[merge_slot]) << (16 * merge_beat),
                   8'b11 << (2 * merge_beat), 5'd0};
    end else begin
      send_data = {op_kind, op_line, op_check, op_mask, op_id};
    end
  end

  assign send_valid = merge_go || head_go;

  iecc_output_stage #(
    .WIDTH(OP_WIDTH)
  ) u_operation (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (send_valid),
    .in_ready (send_ready),
    .in_data  (send_data),
    .out_valid(cb_op_valid),
    .out_ready(cb_op_ready),
    .out_data ({cb_op_kind, cb_op_tag, cb_op_set, cb_op_word, cb_op_half, cb_op_check, cb_op_mask, cb_op_id}),
    .empty    (op_stage_empty)
  );

endmodule
