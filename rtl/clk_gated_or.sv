// Clock OR of two gated clocks, built from three equal NAND2 cells.
module clk_gated_or (
  input  logic clk_a,
  input  logic enable_a,
  input  logic clk_b,
  input  logic enable_b,
  output logic clk_out
);

  logic gated_a_n;
  logic gated_b_n;

  // Both first-stage cells see the same load, one input of u_join.
  sg13g2_nand2_2 u_gate_a (
    .Y (gated_a_n),
    .A (clk_a),
    .B (enable_a)
  );

  sg13g2_nand2_2 u_gate_b (
    .Y (gated_b_n),
    .A (clk_b),
    .B (enable_b)
  );

  sg13g2_nand2_2 u_join (
    .Y (clk_out),
    .A (gated_a_n),
    .B (gated_b_n)
  );

endmodule
