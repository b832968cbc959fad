// APB3 slave on pclk and the pclk half of the register crossing. A mapped access raises
// req with address and data held in flops, keeps PREADY low until the acknowledge comes
// back from mclk, and then drops req. Unmapped addresses, and every access while the mclk
// domain is in reset, complete here with PSLVERR. An access that had already crossed when
// the mclk reset came drops req and then completes the same way.
module iecc_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mclk_rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [5:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic        ack_sync;
  logic        mclk_reset_q;
  logic        mclk_reset;
  logic        req_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [5:0]  req_addr_q;
  logic        req_write_q;
  logic [31:0] req_wdata_q;
  logic        idle;
  logic        mapped;
  logic        local_done;
  logic        launch;
  logic        crossed_done;
  logic        complete;

  // Acknowledge crossing
  iecc_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // The synchronizer output falls asynchronously with the mclk reset but rises on our edge.
  // We let the assertion through only after one register, so every decision below sees the
  // same value, and the release at once. Only pslverr_q takes the raw assertion, so that an
  // acknowledge arriving just after mrst_n falls still ends in PSLVERR.
  always_ff @(posedge clk) begin
    mclk_reset_q <= ~mclk_rst_n;
  end

  assign mclk_reset = mclk_reset_q & ~mclk_rst_n;

  // Access decode
  assign idle = ~req_q & ~pready_q;
  assign mapped = paddr[11:8] == 4'h0;
  assign local_done = idle & psel & (~mapped | mclk_reset);
  assign launch = idle & psel & mapped & ~mclk_reset & ~ack_sync;
  assign crossed_done = req_q & ack_sync;
  assign complete = local_done | crossed_done;

  // Handshake and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      req_q <= launch | (req_q & ~ack_sync & ~mclk_reset);
      pready_q <= complete;
      pslverr_q <= local_done | (crossed_done & (ack_error | ~mclk_rst_n));
    end
  end

  // Held stable while req is high
  always_ff @(posedge clk) begin
    if (launch) begin
      req_addr_q <= paddr[7:2];
      req_write_q <= pwrite;
      req_wdata_q <= pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (crossed_done) begin
      prdata_q <= ack_rdata;
    end
  end

  // PREADY also falls at once with presetn, ahead of the synchronous reset
  assign pready = pready_q & rst_n;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q & {32{~pslverr_q}};
  assign req = req_q;
  assign req_addr = req_addr_q;
  assign req_write = req_write_q;
  assign req_wdata = req_wdata_q;

endmodule
