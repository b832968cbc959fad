// Request queue in arrival order
module iecc_request_queue #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [39:4]  push_addr,
  input  logic         push_write,
  input  logic         push_partial,
  input  logic         push_addr_error,
  input  logic         push_shares,
  input  logic         push_rmw_slot,
  input  logic [127:0] push_data,
  input  logic [15:0]  push_strb,

  input  logic         pop,
  output logic         head_valid,
  output logic [39:4]  head_addr,
  output logic         head_write,
  output logic         head_partial,
  output logic         head_addr_error,
  output logic         head_shares,
  output logic         head_rmw_slot,
  output logic [127:0] head_data,
  output logic [15:0]  head_strb,

  output logic         full,
  output logic         empty
);

  localparam int ENTRY_WIDTH = 36 + 5 + 128 + 16;

  logic [ENTRY_WIDTH-1:0] head;

  iecc_chan_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (push),
    .push_data({push_addr, push_write, push_partial, push_addr_error, push_shares, push_rmw_slot,
                push_data, push_strb}),
    .pop      (pop),
    .head     (head),
    .not_empty(head_valid),
    .full     (full)
  );

  assign {head_addr, head_write, head_partial, head_addr_error, head_shares, head_rmw_slot,
          head_data, head_strb} = head;
  assign empty = !head_valid;

endmodule
