// One MAC lane: sample times tap in two halves, eight taps summed per branch.
module fb_mac_lane (
  input  logic        product_clock,  // clk while sample and tap are valid
  input  logic        sum_clock,      // clk while the products are valid
  input  logic [11:0] sample,
  input  logic [15:0] tap,
  input  logic        first,        // with the inputs: tap index 0
  input  logic        negate,       // with the inputs: odd tap index
  output logic [17:0] branch        // valid the cycle after the last tap is added
);

  // PARTIAL PRODUCTS
  // The tap is split into a signed upper and an unsigned lower byte, so each
  // multiplier is 12 x 8 bits and the 31-bit sum is kept as two 23-bit parts.
  logic signed [19:0] product_high;
  logic signed [19:0] product_low;
  logic               product_first;
  logic               product_negate;

  always_ff @(posedge product_clock) begin
    product_high   <= 20'($signed(sample) * $signed(tap[15:8]));
    product_low    <= 20'($signed(sample) * $signed({1'b0, tap[7:0]}));
    product_first  <= first;
    product_negate <= negate;
  end

  // ACCUMULATE
  // The lower part starts at 2^12, the rounding constant of the branch sum.
  logic [22:0]        negate_mask;
  logic signed [22:0] sum_high;
  logic signed [22:0] sum_low;

  assign negate_mask = {23{product_negate}};

  always_ff @(posedge sum_clock) begin
    sum_high <= (product_first ? 23'sd0 : sum_high) + (23'(product_high) ^ negate_mask) + 23'(product_negate);
    sum_low  <= (product_first ? 23'sd4096 : sum_low) + (23'(product_low) ^ negate_mask) + 23'(product_negate);
  end

  // ROUND
  assign branch = 18'((sum_high + (sum_low >>> 8)) >>> 5);

endmodule
