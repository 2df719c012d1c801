// Complex multiplier with a Q2.14 weight, three real products, rounded half up.
module fb_complex_multiplier (
  input  logic               clk,
  input  logic signed [19:0] data_re,
  input  logic signed [19:0] data_im,
  input  logic signed [15:0] weight_re,
  input  logic signed [15:0] weight_difference,  // weight_im - weight_re
  input  logic signed [15:0] weight_sum,         // weight_re + weight_im
  output logic signed [19:0] product_re,         // three cycles after the inputs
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

  // PRODUCTS
  // re = c(a+b) - b(c+d) and im = c(a+b) + a(d-c) for (a+jb)(c+jd). Products
  // and sums are kept modulo 2^34, which is exact because every rounded
  // component fits in 20 bits. The rounding constant 2^13 enters with the
  // common product.
  logic signed [20:0] data_sum;
  logic signed [33:0] common;
  logic signed [33:0] real_part;
  logic signed [33:0] imag_part;

  assign data_sum = 21'(held_re) + 21'(held_im);

  always_ff @(posedge clk) begin
    common    <= 34'(data_sum) * 34'(held_weight) + 34'sd8192;
    real_part <= 34'(held_im) * 34'(held_sum);
    imag_part <= 34'(held_re) * 34'(held_difference);
  end

  // ROUND
  always_ff @(posedge clk) begin
    product_re <= 20'((common - real_part) >>> 14);
    product_im <= 20'((common + imag_part) >>> 14);
  end

endmodule
