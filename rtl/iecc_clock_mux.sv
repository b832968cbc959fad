// Root clock select between a functional clock and scan_clk
module iecc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no two-input mux, so we place the AO22 by hand. Each clock then passes
  // exactly one cell, and the inverter sits on the static select only.
  INVx2_ASAP7_75t_R u_select_inv (
    .A  (select),
    .Y  (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_b),
    .A2 (select),
    .B1 (clk_a),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
