// Derotation of the interpolated samples and the Gardner timing error detector.
module eq_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [1:0]         eq_index,
  input  logic [26:1]        slot_delay,       // slot start delayed by 1 to 26 cycles
  input  logic [1:0]         slot,
  input  logic [11:0]        delay,
  input  logic [9:0]         round_config,
  input  logic signed [15:0] early_i,
  input  logic signed [15:0] early_q,
  input  logic signed [15:0] late_i,
  input  logic signed [15:0] late_q,
  output logic [1:0]         stage_slot,
  output logic [9:0]         stage_config,
  output logic signed [11:0] early_rotated_i,   // valid from cycle 21
  output logic signed [11:0] early_rotated_q,
  output logic signed [11:0] late_rotated_i,    // valid from cycle 24
  output logic signed [11:0] late_rotated_q,
  output logic               ted_valid,
  output logic signed [15:0] ted_sum,
  output logic               shared_issue,     // this unit drives the Farrow multiplier pair
  output logic signed [16:0] shared_a1,
  output logic signed [16:0] shared_a2,
  output logic signed [15:0] shared_b1,
  output logic signed [15:0] shared_b2,
  input  logic signed [37:0] product_1,
  input  logic signed [37:0] product_2
);

  // PHASE AND TABLE
  logic [11:0] phase;
  logic [8:0]  phase_rounded;
  logic [1:0]  quadrant;
  logic [15:0] table_cosine;
  logic [15:0] table_sine;
  logic [15:0] cosine;
  logic [15:0] sine;

  always_ff @(posedge clk) begin
    if (slot_delay[1]) begin
      phase <= 12'({slot, eq_index, 1'b1} * delay);
    end
  end

  assign phase_rounded = 9'(({1'b0, phase} + 13'd4) >> 3);

  eq_sincos_rom u_table (
    .index  (phase_rounded[6:0]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  logic table_clock;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (slot_delay[2]),
    .test_enable (test_enable),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    quadrant <= phase_rounded[8:7];
    cosine <= table_cosine;
    sine <= table_sine;
  end

  // STAGE REGISTERS
  logic [1:0]  stage_quadrant;
  logic [15:0] stage_cosine;
  logic [15:0] stage_sine;
  logic        stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (slot_delay[15]),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_slot <= slot;
    stage_config <= round_config;
    stage_quadrant <= quadrant;
    stage_cosine <= cosine;
    stage_sine <= sine;
  end

  // QUADRANT ROTATION
  logic               use_late;
  logic signed [16:0] in_i;
  logic signed [16:0] in_q;
  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;

  assign use_late = slot_delay[20] || slot_delay[21];
  assign in_i = use_late ? 17'(late_i) : 17'(early_i);
  assign in_q = use_late ? 17'(late_q) : 17'(early_q);

  always_comb begin
    case (stage_quadrant)
      2'd0: begin
        turned_i = in_i;
        turned_q = in_q;
      end
      2'd1: begin
        turned_i = -in_q;
        turned_q = in_i;
      end
      2'd2: begin
        turned_i = -in_i;
        turned_q = -in_q;
      end
      default: begin
        turned_i = in_q;
        turned_q = -in_i;
      end
    endcase
  end

  // DETECTOR INPUTS
  // The detector takes the Farrow outputs before the derotation, because a change of mu
  // between rounds would turn the previous late sample against the current ones.
  logic signed [11:0] early_coarse_i;
  logic signed [11:0] early_coarse_q;
  logic signed [11:0] late_coarse_i;
  logic signed [11:0] late_coarse_q;
  logic               coarse_clock;

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (slot_delay[20]),
    .test_enable (test_enable),
    .gated_clk   (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    early_coarse_i <= coarse(early_i);
    early_coarse_q <= coarse(early_q);
    late_coarse_i <= coarse(late_i);
    late_coarse_q <= coarse(late_q);
  end

  // OPERANDS FOR THE SHARED MULTIPLIER PAIR
  // The pair sits in the Farrow unit, which leaves it free in these cycles of the slot.
  logic imaginary_issue;

  assign imaginary_issue = slot_delay[19] || slot_delay[21];
  assign shared_issue = slot_delay[18] || slot_delay[19] || slot_delay[20] || slot_delay[21];
  assign shared_a1 = turned_i;
  assign shared_a2 = turned_q;
  assign shared_b1 = imaginary_issue ? $signed(stage_sine) : $signed(stage_cosine);
  assign shared_b2 = imaginary_issue ? $signed(stage_cosine) : $signed(stage_sine);

  // ROTATED SAMPLES
  logic signed [24:0] part_1;
  logic signed [24:0] part_2;
  logic signed [24:0] rotated;
  logic signed [14:0] rotated_rounded;
  logic signed [11:0] rotated_saturated;

  assign part_1 = 25'(product_1 >>> 8);
  assign part_2 = 25'(product_2 >>> 8);
  assign rotated = (slot_delay[21] || slot_delay[23]) ? part_1 + part_2 : part_1 - part_2;
  assign rotated_rounded = 15'((rotated + 25'sd512) >>> 10);
  assign rotated_saturated = (rotated_rounded > 15'sd2047) ? 12'sd2047
                           : (rotated_rounded < -15'sd2048) ? -12'sd2048
                           : rotated_rounded[11:0];

  // One gate per component, each loaded in its own cycle
  logic signed [11:0] rotated_stored [4];

  for (genvar part = 0; part < 4; part++) begin : g_rotated
    logic               rotated_clock;
    logic signed [11:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_delay[20+part]),
      .test_enable (test_enable),
      .gated_clk   (rotated_clock)
    );

    always_ff @(posedge rotated_clock) begin
      stored <= rotated_saturated;
    end

    assign rotated_stored[part] = stored;
  end

  assign early_rotated_i = rotated_stored[0];
  assign early_rotated_q = rotated_stored[1];
  assign late_rotated_i = rotated_stored[2];
  assign late_rotated_q = rotated_stored[3];

  // GARDNER DETECTOR
  // The detector has a multiplier pair of its own. Issued on the Farrow pair in cycle 24 of
  // slot 3, it would meet the next round's first Horner steps at round spacings of 65 and 66.
  logic               ted_issue;
  logic signed [11:0] previous_i [4];
  logic signed [11:0] previous_q [4];
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic signed [24:0] ted_product_i;
  logic signed [24:0] ted_product_q;
  logic               ted_partial_clock;
  logic               ted_sum_clock;

  assign ted_issue = slot_delay[24];
  assign difference_i = 13'(late_coarse_i) - 13'(previous_i[stage_slot]);
  assign difference_q = 13'(late_coarse_q) - 13'(previous_q[stage_slot]);

  clock_gate u_ted_partial_gate (
    .clk         (clk),
    .enable      (ted_issue),
    .test_enable (test_enable),
    .gated_clk   (ted_partial_clock)
  );

  clock_gate u_ted_sum_gate (
    .clk         (clk),
    .enable      (slot_delay[25]),
    .test_enable (test_enable),
    .gated_clk   (ted_sum_clock)
  );

  eq_mult #(.A_WIDTH(13), .B_WIDTH(12)) u_ted_multiplier_i (
    .partial_clk (ted_partial_clock),
    .sum_clk     (ted_sum_clock),
    .a           (difference_i),
    .b           (early_coarse_i),
    .product     (ted_product_i)
  );

  eq_mult #(.A_WIDTH(13), .B_WIDTH(12)) u_ted_multiplier_q (
    .partial_clk (ted_partial_clock),
    .sum_clk     (ted_sum_clock),
    .a           (difference_q),
    .b           (early_coarse_q),
    .product     (ted_product_q)
  );

  logic signed [25:0] ted_product;
  logic signed [15:0] ted_term;
  logic signed [17:0] ted_accumulator;
  logic signed [17:0] ted_total;

  assign ted_product = 26'(ted_product_i) + 26'(ted_product_q);
  assign ted_term = 16'((ted_product + 26'sd512) >>> 10);
  assign ted_total = ted_accumulator + 18'(ted_term);

  // Previous late sample, one gate per subchannel
  for (genvar index = 0; index < 4; index++) begin : g_previous
    logic               previous_clock;
    logic signed [11:0] stored_i;
    logic signed [11:0] stored_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((ted_issue && stage_slot == 2'(index)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (previous_clock)
    );

    always_ff @(posedge previous_clock) begin
      if (!rst_n) begin
        stored_i <= '0;
        stored_q <= '0;
      end else begin
        stored_i <= late_coarse_i;
        stored_q <= late_coarse_q;
      end
    end

    assign previous_i[index] = stored_i;
    assign previous_q[index] = stored_q;
  end

  // Round sum
  logic ted_last;
  logic accumulator_clock;
  logic sum_clock;

  assign ted_last = slot_delay[26] && (stage_slot == 2'd3);

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (slot_delay[26]),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    ted_accumulator <= (stage_slot == 2'd0) ? 18'(ted_term) : ted_total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ted_valid <= 1'b0;
    end else begin
      ted_valid <= ted_last;
    end
  end

  // The sum is zero whenever ted_valid is low, so it is clocked only to load or to clear.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (ted_last || ted_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (!rst_n) begin
      ted_sum <= '0;
    end else if (ted_last) begin
      ted_sum <= (ted_total > 18'sd32767) ? 16'sd32767 : (ted_total < -18'sd32768) ? -16'sd32768 : ted_total[15:0];
    end else begin
      ted_sum <= '0;
    end
  end

  function automatic logic signed [11:0] coarse(input logic signed [15:0] value);
    logic signed [12:0] rounded;
    rounded = 13'((17'(value) + 17'sd8) >>> 4);
    if (rounded > 13'sd2047) begin
      return 12'sd2047;
    end
    return rounded[11:0];
  endfunction

endmodule
