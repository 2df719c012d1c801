// Cubic Farrow interpolator giving the two T/2 samples of a slot at B + mu and B + 1 + mu.
module eq_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               slot_start,
  input  logic [18:1]        slot_delay,   // slot_start delayed by 1 to 18 cycles
  input  logic [3:0]         base,
  input  logic               base_zero,
  input  logic [9:0]         mu,
  output logic [3:0]         read_entry,
  input  logic [31:0]        read_data,
  output logic signed [15:0] early_i,   // at B + mu, valid from cycle 18
  output logic signed [15:0] early_q,
  output logic signed [15:0] late_i,    // at B + 1 + mu, valid from cycle 19
  output logic signed [15:0] late_q,
  input  logic               shared_issue,
  input  logic signed [16:0] shared_a1,
  input  logic signed [16:0] shared_a2,
  input  logic signed [15:0] shared_b1,
  input  logic signed [15:0] shared_b2,
  output logic signed [37:0] product_i,
  output logic signed [37:0] product_q
);

  localparam logic signed [15:0] ONE_SIXTH = 16'sd10923;

  // SAMPLE WINDOW B-1 TO B+3
  logic [3:0]         entry_next;
  logic [3:0]         entry;
  logic signed [15:0] window_i [5];
  logic signed [15:0] window_q [5];
  logic               loading;
  logic               zero_first;

  assign loading = slot_start || (|slot_delay[4:1]);
  assign read_entry = slot_start ? ((base == 4'd0) ? 4'd11 : base - 4'd1) : entry;
  assign entry_next = (read_entry == 4'd11) ? 4'd0 : read_entry + 4'd1;
  assign zero_first = slot_start && base_zero;

  // The read entry holds between loads, so that the buffer's read multiplexer stays still.
  always_ff @(posedge clk) begin
    if (loading) begin
      entry <= entry_next;
    end
  end

  logic window_clock;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int m = 0; m < 4; m++) begin
      window_i[m] <= window_i[m+1];
      window_q[m] <= window_q[m+1];
    end
    window_i[4] <= zero_first ? 16'sd0 : read_data[31:16];
    window_q[4] <= zero_first ? 16'sd0 : read_data[15:0];
  end

  // COEFFICIENTS
  logic               second;         // evaluation at B + 1 + mu
  logic [1:0]         order;
  logic signed [15:0] a_i, b_i, c_i, d_i;
  logic signed [15:0] a_q, b_q, c_q, d_q;
  logic signed [19:0] coefficient_i;
  logic signed [19:0] coefficient_q;
  logic signed [19:0] coefficient_i_q;
  logic signed [19:0] coefficient_q_q;

  always_comb begin
    second = slot_delay[6] || slot_delay[8] || slot_delay[11] || slot_delay[14];
    if (slot_delay[5] || slot_delay[6]) begin
      order = 2'd3;
    end else if (slot_delay[7] || slot_delay[8]) begin
      order = 2'd2;
    end else if (slot_delay[10] || slot_delay[11]) begin
      order = 2'd1;
    end else if (slot_delay[13] || slot_delay[14]) begin
      order = 2'd0;
    end else begin
      order = 2'd3;
    end
  end

  assign a_i = second ? window_i[1] : window_i[0];
  assign b_i = second ? window_i[2] : window_i[1];
  assign c_i = second ? window_i[3] : window_i[2];
  assign d_i = second ? window_i[4] : window_i[3];
  assign a_q = second ? window_q[1] : window_q[0];
  assign b_q = second ? window_q[2] : window_q[1];
  assign c_q = second ? window_q[3] : window_q[2];
  assign d_q = second ? window_q[4] : window_q[3];

  eq_farrow_coefficient u_coefficient_i (
    .order       (order),
    .a           (a_i),
    .b           (b_i),
    .c           (c_i),
    .d           (d_i),
    .coefficient (coefficient_i)
  );

  eq_farrow_coefficient u_coefficient_q (
    .order       (order),
    .a           (a_q),
    .b           (b_q),
    .c           (c_q),
    .d           (d_q),
    .coefficient (coefficient_q)
  );

  // Kept for the accumulating Horner steps only
  logic coefficient_clock;

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (slot_delay[7] || slot_delay[8] || slot_delay[10] || slot_delay[11] || slot_delay[13] || slot_delay[14]),
    .test_enable (test_enable),
    .gated_clk   (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    coefficient_i_q <= coefficient_i;
    coefficient_q_q <= coefficient_q;
  end

  // HORNER STEPS ON THE SHARED MULTIPLIER PAIR
  logic signed [21:0] horner_i;
  logic signed [21:0] horner_q;
  logic signed [15:0] multiplier_b;
  logic signed [21:0] operand_a_i;
  logic signed [21:0] operand_a_q;
  logic signed [15:0] operand_b_i;
  logic signed [15:0] operand_b_q;
  logic               load_first;
  logic               accumulate;
  logic               horner_issue;
  logic               product_issue;
  logic               product_due;
  logic               partial_clock;
  logic               sum_clock;
  logic               horner_clock;

  assign load_first = slot_delay[5] || slot_delay[6];
  assign accumulate = slot_delay[8] || slot_delay[9] || slot_delay[11] || slot_delay[12] || slot_delay[14] || slot_delay[15];
  assign multiplier_b = (slot_delay[15] || slot_delay[16]) ? ONE_SIXTH : $signed({6'd0, mu});

  assign operand_a_i = shared_issue ? 22'(shared_a1) : horner_i;
  assign operand_a_q = shared_issue ? 22'(shared_a2) : horner_q;
  assign operand_b_i = shared_issue ? shared_b1 : multiplier_b;
  assign operand_b_q = shared_issue ? shared_b2 : multiplier_b;

  // PAIR CLOCKS
  // The pair only computes in the cycles in which a Horner step or the derotator issues.
  assign horner_issue = slot_delay[6] || slot_delay[7] || slot_delay[9] || slot_delay[10]
                     || slot_delay[12] || slot_delay[13] || slot_delay[15] || slot_delay[16];
  assign product_issue = horner_issue || shared_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_due <= 1'b0;
    end else begin
      product_due <= product_issue;
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_issue),
    .test_enable (test_enable),
    .gated_clk   (partial_clock)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_due),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  eq_mult #(.A_WIDTH(22), .B_WIDTH(16)) u_multiplier_i (
    .partial_clk (partial_clock),
    .sum_clk     (sum_clock),
    .a           (operand_a_i),
    .b           (operand_b_i),
    .product     (product_i)
  );

  eq_mult #(.A_WIDTH(22), .B_WIDTH(16)) u_multiplier_q (
    .partial_clk (partial_clock),
    .sum_clk     (sum_clock),
    .a           (operand_a_q),
    .b           (operand_b_q),
    .product     (product_q)
  );

  // HORNER REGISTERS
  clock_gate u_horner_gate (
    .clk         (clk),
    .enable      (load_first || accumulate),
    .test_enable (test_enable),
    .gated_clk   (horner_clock)
  );

  always_ff @(posedge horner_clock) begin
    if (load_first) begin
      horner_i <= 22'(coefficient_i);
      horner_q <= 22'(coefficient_q);
    end else begin
      horner_i <= 22'(product_i >>> 10) + 22'(coefficient_i_q);
      horner_q <= 22'(product_q >>> 10) + 22'(coefficient_q_q);
    end
  end

  // ROUNDED RESULT
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;

  assign rounded_i = 22'((product_i + 38'sd32768) >>> 16);
  assign rounded_q = 22'((product_q + 38'sd32768) >>> 16);

  logic early_clock;
  logic late_clock;

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (slot_delay[17]),
    .test_enable (test_enable),
    .gated_clk   (early_clock)
  );

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (slot_delay[18]),
    .test_enable (test_enable),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge early_clock) begin
    early_i <= saturate16(rounded_i);
    early_q <= saturate16(rounded_q);
  end

  always_ff @(posedge late_clock) begin
    late_i <= saturate16(rounded_i);
    late_q <= saturate16(rounded_q);
  end

  function automatic logic signed [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end
    if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

endmodule
