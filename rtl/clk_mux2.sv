// Static clock mux for test mode and the scan bypass, on matched NAND2 cells.
module clk_mux2 (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,         // 1 selects clk_b
  output logic clk_out
);

  logic select_n;

  sg13g2_inv_1 u_select_n (
    .Y (select_n),
    .A (select)
  );

  clk_gated_or u_or (
    .clk_a    (clk_a),
    .enable_a (select_n),
    .clk_b    (clk_b),
    .enable_b (select),
    .clk_out  (clk_out)
  );

endmodule
