// Signed multiplier in two pipeline stages, product two cycles after the operands.
module eq_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                               partial_clk,   // runs in the operand cycles
  input  logic                               sum_clk,       // runs one cycle later
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]        low_product;   // a times the unsigned low half of b
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]     high_product;
  logic signed [A_WIDTH+B_WIDTH-1:0]        high_wide;
  logic signed [A_WIDTH+B_WIDTH-1:0]        low_wide;
  logic signed [LOW_WIDTH:0]                b_low;
  logic signed [HIGH_WIDTH-1:0]             b_high;

  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  // PARTIAL PRODUCTS
  always_ff @(posedge partial_clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
  end

  // FINAL SUM
  assign high_wide = {high_product, LOW_WIDTH'(0)};
  assign low_wide = (A_WIDTH+B_WIDTH)'(low_product);

  always_ff @(posedge sum_clk) begin
    product <= high_wide + low_wide;
  end

endmodule
