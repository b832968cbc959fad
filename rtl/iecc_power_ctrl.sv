// Sleep and flush handshakes of the partition
module iecc_power_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pm_sleep_req,
  input  logic pm_flush_req,

  input  logic requests_empty,
  input  logic request_taken,
  input  logic responses_empty,
  input  logic cb_mem_busy,

  output logic drain_done,
  output logic pm_idle,
  output logic pm_drained
);

  logic responses_closed;

  // We close ctl_rsp_ready and cb_mem_ready one edge before raising pm_idle, so no
  // beat can land in the input registers after the clock control has seen pm_idle.
  // pm_idle needs drain_done in two cycles running. Every ready that can bring work in is
  // registered and was loaded low at the first of them, so no beat is taken at the edge
  // that raises pm_idle.
  //
  // pm_drained is loaded from the empty flags as they were before its edge. A ready that
  // was loaded before pm_flush_req arrived can still take a beat at that edge, on fab_req
  // or on cb_mem, so request_taken (a handshake on either at this edge) holds it low.
  assign drain_done = pm_sleep_req && requests_empty && responses_empty && !cb_mem_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      responses_closed <= 1'b0;
      pm_idle <= 1'b0;
      pm_drained <= 1'b0;
    end else begin
      responses_closed <= drain_done;
      pm_idle <= drain_done && responses_closed;
      pm_drained <= pm_flush_req && requests_empty && !request_taken;
    end
  end

endmodule
