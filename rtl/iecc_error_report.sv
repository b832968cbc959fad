// Error event registers toward the register block
module iecc_error_report (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        decode_correctable,
  input  logic        decode_uncorrectable,
  input  logic [39:0] decode_addr,
  input  logic        issue_addr_error,
  input  logic [39:0] issue_addr,
  input  logic        spurious,

  output logic        err_corr,
  output logic        err_uncorr,
  output logic        err_addr,
  output logic        err_fail_valid,
  output logic [1:0]  err_fail_kind,
  output logic [39:0] err_fail_addr,
  output logic        err_spurious,
  output logic        quiet
);

  logic decode_event;

  assign decode_event = decode_correctable || decode_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corr <= 1'b0;
      err_uncorr <= 1'b0;
      err_addr <= 1'b0;
      err_fail_valid <= 1'b0;
      err_spurious <= 1'b0;
    end else begin
      err_corr <= decode_correctable;
      err_uncorr <= decode_uncorrectable;
      err_addr <= issue_addr_error;
      err_fail_valid <= decode_event || issue_addr_error;
      err_spurious <= spurious;
    end
  end

  // The read path wins the failing-address log when both report in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_fail_kind <= 2'd0;
    end else if (decode_event) begin
      err_fail_kind <= decode_correctable ? 2'd1 : 2'd2;
    end else if (issue_addr_error) begin
      err_fail_kind <= 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_event) begin
      err_fail_addr <= decode_addr;
    end else if (issue_addr_error) begin
      err_fail_addr <= issue_addr;
    end
  end

  assign quiet = !err_corr && !err_uncorr && !err_addr && !err_fail_valid && !err_spurious;

endmodule
