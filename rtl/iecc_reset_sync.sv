// Reset synchronizer with asynchronous assertion and synchronous release
module iecc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Held inactive in shift, so a reset pin toggled by the tester cannot disturb the chains
  assign rst_out_n = sync_q | test_mode;

endmodule
