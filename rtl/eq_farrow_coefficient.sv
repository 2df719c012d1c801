// Farrow coefficient of one order, scaled by six, from four samples.
module eq_farrow_coefficient (
  input  logic [1:0]         order,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic signed [15:0] c,
  input  logic signed [15:0] d,
  output logic signed [19:0] coefficient
);

  logic signed [19:0] wide_a, wide_b, wide_c, wide_d;
  logic signed [19:0] b_minus_c;

  assign wide_a = 20'(a);
  assign wide_b = 20'(b);
  assign wide_c = 20'(c);
  assign wide_d = 20'(d);
  assign b_minus_c = wide_b - wide_c;

  always_comb begin
    case (order)
      2'd3: coefficient = (wide_d - wide_a) + 3 * b_minus_c;
      2'd2: coefficient = 3 * (wide_a + wide_c) - 6 * wide_b;
      2'd1: coefficient = 6 * wide_c - 2 * wide_a - 3 * wide_b - wide_d;
      default: coefficient = 6 * wide_b;
    endcase
  end

endmodule
