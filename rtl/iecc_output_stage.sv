// Output register with a skid register, for a port whose ready is late
module iecc_output_stage #(
  parameter int               WIDTH      = 8,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             load;

  assign in_ready = !skid_valid;
  assign empty = !out_valid && !skid_valid;
  assign load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // The bits of RESET_MASK clear at reset and the word loads only with a beat, so that a port's
  // qualifiers (status, write flag) are never unknown before its first transfer. The payload keeps
  // no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= out_data & ~RESET_MASK;
    end else if (load && (skid_valid || in_valid)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= skid_valid || in_valid;
      end
      if (skid_valid) begin
        skid_valid <= !out_ready;
      end else begin
        skid_valid <= in_valid && out_valid && !out_ready;
      end
    end
  end

endmodule
