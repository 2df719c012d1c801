// Complex multiplier with a Q2.14 weight, three real products, rounded half up.
module fb_complex_multiplier (
  input  logic               clk,
  input  logic signed [19:0] data_re,
  input  logic signed [19:0] data_im,
  input  logic signed [15:0] weight_re,
  input  logic signed [15:0] weight_difference,  // weight_im - weight_re
  input  logic signed [15:0] weight_sum,         // weight_re + weight_im
  output logic signed [19:0] product_re,
  output logic signed [19:0] product_im
);

  // INPUTS
  logic signed [19:0] held_re;
  logic signed [19:0] held_im;
  logic signed [15:0] held_weight;
  logic signed [15:0] held_difference;
  logic signed [15:0] held_sum;

  always_ff @(posedge clk) begin
    held_re         <= data_re;
    held_im         <= data_im;
    held_weight     <= weight_re;
    held_difference <= weight_difference;
    held_sum        <= weight_sum;
  end

  // PARTIAL PRODUCTS
  // re = c(a+b) - b(c+d) and im = c(a+b) + a(d-c) for (a+jb)(c+jd). Each
  // weight is split into a signed upper and an unsigned lower byte.
  logic signed [20:0] data_sum;
  logic signed [28:0] common_high;
  logic signed [28:0] common_low;
  logic signed [28:0] real_part_high;
  logic signed [28:0] real_part_low;
  logic signed [28:0] imag_part_high;
  logic signed [28:0] imag_part_low;

  assign data_sum = 21'(held_re) + 21'(held_im);

  always_ff @(posedge clk) begin
    common_high    <= 29'(data_sum * $signed(held_weight[15:8]));
    common_low     <= 29'(data_sum * $signed({1'b0, held_weight[7:0]}));
    real_part_high <= 29'(held_im * $signed(held_sum[15:8]));
    real_part_low  <= 29'(held_im * $signed({1'b0, held_sum[7:0]}));
    imag_part_high <= 29'(held_re * $signed(held_difference[15:8]));
    imag_part_low  <= 29'(held_re * $signed({1'b0, held_difference[7:0]}));
  end

  // SUMS
  // The rounding constant 2^13 enters with the lower bytes.
  logic signed [29:0] real_high;
  logic signed [29:0] real_low;
  logic signed [29:0] imag_high;
  logic signed [29:0] imag_low;

  always_ff @(posedge clk) begin
    real_high <= 30'(common_high) - 30'(real_part_high);
    real_low  <= 30'(common_low) - 30'(real_part_low) + 30'sd8192;
    imag_high <= 30'(common_high) + 30'(imag_part_high);
    imag_low  <= 30'(common_low) + 30'(imag_part_low) + 30'sd8192;
  end

  // ROUND
  // The product is left unregistered and goes straight into the sums of the
  // FFT stages.
  logic signed [29:0] real_total;
  logic signed [29:0] imag_total;

  assign real_total = real_high + (real_low >>> 8);
  assign imag_total = imag_high + (imag_low >>> 8);
  assign product_re = real_total[25:6];
  assign product_im = imag_total[25:6];

endmodule
