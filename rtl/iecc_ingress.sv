// Fabric request buffer, beat classification and write check bytes
module iecc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic [27:0]  cfg_base,
  input  logic         pm_sleep_req,
  input  logic         pm_flush_req,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [39:0]  fab_req_addr,
  input  logic         fab_req_write,
  input  logic [127:0] fab_req_wdata,
  input  logic [15:0]  fab_req_wstrb,

  output logic         beat_valid,
  output logic [39:4]  beat_addr,
  output logic         beat_write,
  output logic         beat_partial,
  output logic         beat_addr_error,
  output logic [1:0]   beat_full_half,
  output logic [15:0]  beat_check,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_strb,
  input  logic         beat_take,
  output logic         empty
);

  localparam int RING_WIDTH = 36 + 1 + 128 + 16;

  logic                  ring_open;
  logic                  ring_valid;
  logic                  ring_take;
  logic                  ring_empty;
  logic [RING_WIDTH-1:0] ring_data;
  logic [39:4]           head_addr;
  logic                  head_write;
  logic [127:0]          head_data;
  logic [15:0]           head_strb;
  logic [1:0]            full_half;
  logic [1:0]            empty_half;
  logic                  mixed;
  logic [15:0]           check;

  // Receive buffer
  assign ring_open = cfg_enable && !pm_sleep_req && !pm_flush_req;

  iecc_input_ring #(
    .WIDTH(RING_WIDTH)
  ) u_ring (
    .clk      (clk),
    .rst_n    (rst_n),
    .open     (ring_open),
    .in_valid (fab_req_valid),
    .in_ready (fab_req_ready),
    .in_data  ({fab_req_addr[39:4], fab_req_write, fab_req_wdata, fab_req_wstrb}),
    .out_valid(ring_valid),
    .out_data (ring_data),
    .out_take (ring_take),
    .empty    (ring_empty),
    .full     ()
  );

  assign {head_addr, head_write, head_data, head_strb} = ring_data;

  // Classify
  assign full_half[0] = &head_strb[7:0];
  assign full_half[1] = &head_strb[15:8];
  assign empty_half[0] = ~|head_strb[7:0];
  assign empty_half[1] = ~|head_strb[15:8];
  assign mixed = !(full_half[0] || empty_half[0]) || !(full_half[1] || empty_half[1]);

  // Write check bytes
  iecc_hsiao_encode u_encode_low (
    .data (head_data[63:0]),
    .check(check[7:0])
  );

  iecc_hsiao_encode u_encode_high (
    .data (head_data[127:64]),
    .check(check[15:8])
  );

  // Classified beat register
  assign ring_take = ring_valid && (!beat_valid || beat_take);

  always_ff @(posedge clk) begin
    if (ring_take) begin
      beat_addr <= head_addr;
      beat_write <= head_write;
      beat_partial <= head_write && mixed;
      beat_addr_error <= (head_addr[39:12] >= cfg_base);
      beat_full_half <= full_half;
      beat_check <= check;
      beat_data <= head_data;
      beat_strb <= head_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (ring_take) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  assign empty = ring_empty && !beat_valid;

endmodule
