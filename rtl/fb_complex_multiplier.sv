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
  // re = c(a+b) - b(c+d) and im = c(a+b) + a(d-c) for (a+jb)(c+jd). Each
  // weight is split into a signed upper and an unsigned lower byte, so the
  // products are registered as byte partial products and summed in the next
  // stage. Sums are kept modulo 2^34, which is exact because every rounded
  // component fits in 20 bits. The rounding constant 2^13 enters with the
  // common product.
  logic signed [20:0] data_sum;
  logic signed [29:0] common_high;
  logic signed [29:0] common_low;
  logic signed [28:0] real_high;
  logic signed [28:0] real_low;
  logic signed [28:0] imag_high;
  logic signed [28:0] imag_low;

  assign data_sum = 21'(held_re) + 21'(held_im);

  always_ff @(posedge clk) begin
    common_high <= 30'(data_sum * $signed(held_weight[15:8]));
    common_low  <= 30'(data_sum * $signed({1'b0, held_weight[7:0]}));
    real_high   <= 29'(held_im * $signed(held_sum[15:8]));
    real_low    <= 29'(held_im * $signed({1'b0, held_sum[7:0]}));
    imag_high   <= 29'(held_re * $signed(held_difference[15:8]));
    imag_low    <= 29'(held_re * $signed({1'b0, held_difference[7:0]}));
  end

  // ROUND
  logic signed [33:0] common;
  logic signed [33:0] real_part;
  logic signed [33:0] imag_part;

  assign common    = (34'(common_high) <<< 8) + 34'(common_low) + 34'sd8192;
  assign real_part = (34'(real_high) <<< 8) + 34'(real_low);
  assign imag_part = (34'(imag_high) <<< 8) + 34'(imag_low);

  always_ff @(posedge clk) begin
    product_re <= 20'((common - real_part) >>> 14);
    product_im <= 20'((common + imag_part) >>> 14);
  end

endmodule
