// Clock buffer made of two equal inverters, so each edge sees one rise and one fall.
module clk_inv_pair (
  input  logic clk_in,
  output logic clk_out
);

  logic clk_inverted;

  sg13g2_inv_2 u_first (
    .Y (clk_inverted),
    .A (clk_in)
  );

  sg13g2_inv_2 u_second (
    .Y (clk_out),
    .A (clk_inverted)
  );

endmodule
