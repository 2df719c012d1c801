// Eight MAC lanes sharing one control pipeline.
module fb_mac_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         test_enable,
  input  logic         tap_load,      // the tap stage loads in the next cycle
  input  logic         run,
  input  logic [95:0]  lane_samples,
  input  logic [127:0] lane_taps,     // one cycle ahead of lane_samples
  input  logic         valid,         // lane_samples holds one tap of every lane
  input  logic [1:0]   group,
  input  logic [2:0]   tap_index,
  output logic         branch_valid,  // the eight branches of a group are final
  output logic [1:0]   branch_group,
  output logic [143:0] branches       // branch 8g+l in bits 18l+17:18l
);

  // RESET
  // The unit's own registered copy of rst_n, bypassed in scan mode.
  logic reset_held;
  logic unit_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held <= 1'b0;
    end else begin
      reset_held <= 1'b1;
    end
  end

  sg13g2_mux2_2 u_reset_bypass (
    .X  (unit_rst_n),
    .A0 (reset_held),
    .A1 (rst_n),
    .S  (scan_mode)
  );

  // CONTROL
  logic       product_valid;
  logic       product_last;
  logic [1:0] product_group;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      product_valid <= 1'b0;
      branch_valid  <= 1'b0;
    end else if (!run) begin
      product_valid <= 1'b0;
      branch_valid  <= 1'b0;
    end else begin
      product_valid <= valid;
      branch_valid  <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    product_last  <= tap_index == 3'd7;
    product_group <= group;
    branch_group  <= product_group;
  end

  // TAP STAGE
  // The tap capture registers stand at the memory pins, so the taps get one
  // more register before the multipliers, one slice in each lane below. The
  // tap store reads a cycle early to make up for it.
  logic [127:0] tap_stage;

  // LANES
  // The product stage of every lane is clocked only with valid operands and
  // the sums only with valid products. The operands hold between passes, so
  // the multipliers stand still in the gaps of the sample stream.
  // Each lane has its own gates, so that every gated branch stays within its
  // lane.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic tap_clock;
    logic product_clock;
    logic sum_clock;

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (tap_load),
      .test_enable (test_enable),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      tap_stage[16*l +: 16] <= lane_taps[16*l +: 16];
    end

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (valid),
      .test_enable (test_enable),
      .gated_clk   (product_clock)
    );

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (product_valid),
      .test_enable (test_enable),
      .gated_clk   (sum_clock)
    );

    fb_mac_lane u_lane (
      .product_clock (product_clock),
      .sum_clock     (sum_clock),
      .sample        (lane_samples[12*l +: 12]),
      .tap           (tap_stage[16*l +: 16]),
      .first         (tap_index == 3'd0),
      .negate        (tap_index[0]),
      .branch        (branches[18*l +: 18])
    );
  end

endmodule
