// Feed-forward and decision-feedback taps with their LMS update, and the slicer.
module eq_taps #(
  parameter int EQ_TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [1:0]         eq_index,
  input  logic [46-EQ_TAPS:1] slot_delay,      // slot start delayed up to the first tap read
  input  logic [1:0]         stage_slot,
  input  logic [9:0]         stage_config,     // {band, adapt, step_ff, step_fb}
  input  logic signed [11:0] early_i,
  input  logic signed [11:0] early_q,
  input  logic signed [11:0] late_i,
  input  logic signed [11:0] late_q,
  input  logic               clear_write,
  input  logic [7:0]         clear_address,
  output logic               read_enable,
  output logic [7:0]         read_address,
  input  logic [31:0]        read_data_re,
  input  logic [31:0]        read_data_im,
  output logic               write_enable,
  output logic [7:0]         write_address,
  output logic [31:0]        write_data_re,
  output logic [31:0]        write_data_im,
  output logic [31:0]        write_mask,
  output logic               sym_valid,
  output logic [3:0]         sym_index,
  output logic [11:0]        sym_i,
  output logic [11:0]        sym_q
);

  localparam int FIRST_READ = 46 - EQ_TAPS;
  localparam int CENTRE = 2 * (EQ_TAPS / 4);
  localparam logic [3:0] LAST_TAP = 4'(EQ_TAPS + 1);
  localparam logic [3:0] FIRST_FEEDBACK = 4'(EQ_TAPS);

  // STAGE REGISTERS
  logic               band;
  logic               adapt;
  logic [3:0]         step_ff;
  logic [3:0]         step_fb;
  logic [1:0]         slot;
  logic signed [11:0] new_early_i;
  logic signed [11:0] new_early_q;
  logic signed [11:0] new_late_i;
  logic signed [11:0] new_late_q;
  logic               stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (slot_delay[31]),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    slot <= stage_slot;
    {band, adapt, step_ff, step_fb} <= stage_config;
    new_early_i <= early_i;
    new_early_q <= early_q;
    new_late_i <= late_i;
    new_late_q <= late_q;
  end

  // TAP SEQUENCE
  typedef struct packed {
    logic       valid;
    logic [3:0] tap;
    logic       band;
    logic [1:0] slot;
    logic       adapt;
    logic [3:0] shift;
  } tag_t;

  logic       issue_valid;
  logic [3:0] issue_tap;
  logic [3:0] issue_count;
  logic       issue_busy;
  tag_t       issue;
  tag_t       tag [6];
  logic       tag_active;
  logic       tag_clock;

  assign issue_valid = slot_delay[FIRST_READ] || issue_busy;
  assign issue_tap = slot_delay[FIRST_READ] ? 4'd0 : issue_count;

  always_comb begin
    issue.valid = issue_valid;
    issue.tap = issue_tap;
    issue.band = band;
    issue.slot = slot;
    issue.adapt = adapt;
    issue.shift = (issue_tap >= FIRST_FEEDBACK) ? step_fb : step_ff;
  end

  // The sequence is clocked only while a tap is issued or in flight. Between slots the count
  // holds, so that the tags and the operand selects behind them stay still.
  assign tag_active = issue_valid || tag[0].valid || tag[1].valid || tag[2].valid || tag[3].valid
                   || tag[4].valid || tag[5].valid;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_active || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_count <= '0;
      for (int stage = 0; stage < 6; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      issue_busy <= issue_valid && (issue_tap != LAST_TAP);
      if (issue_valid) begin
        issue_count <= issue_tap + 4'd1;
      end
      tag[0] <= issue;
      for (int stage = 1; stage < 6; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  assign read_enable = tag[0].valid;
  assign read_address = {tag[0].band, tag[0].slot, 1'b0, tag[0].tap};

  // STAGE CLOCKS
  // A stage is clocked only when its tag is valid. The update path is also stopped when the
  // slot does not adapt, because the write mask then drops its result.
  logic tag1_clock;
  logic tag2_clock;
  logic tag3_clock;
  logic tag4_clock;
  logic update2_clock;
  logic update3_clock;
  logic update4_clock;

  clock_gate u_tag1_gate (
    .clk         (clk),
    .enable      (tag[1].valid),
    .test_enable (test_enable),
    .gated_clk   (tag1_clock)
  );

  clock_gate u_tag2_gate (
    .clk         (clk),
    .enable      (tag[2].valid),
    .test_enable (test_enable),
    .gated_clk   (tag2_clock)
  );

  clock_gate u_tag3_gate (
    .clk         (clk),
    .enable      (tag[3].valid),
    .test_enable (test_enable),
    .gated_clk   (tag3_clock)
  );

  clock_gate u_tag4_gate (
    .clk         (clk),
    .enable      (tag[4].valid),
    .test_enable (test_enable),
    .gated_clk   (tag4_clock)
  );

  clock_gate u_update2_gate (
    .clk         (clk),
    .enable      (tag[2].valid && tag[2].adapt),
    .test_enable (test_enable),
    .gated_clk   (update2_clock)
  );

  clock_gate u_update3_gate (
    .clk         (clk),
    .enable      (tag[3].valid && tag[3].adapt),
    .test_enable (test_enable),
    .gated_clk   (update3_clock)
  );

  clock_gate u_update4_gate (
    .clk         (clk),
    .enable      (tag[4].valid && tag[4].adapt),
    .test_enable (test_enable),
    .gated_clk   (update4_clock)
  );

  // READ DATA
  logic [31:0] word_re;
  logic [31:0] word_im;

  always_ff @(posedge tag1_clock) begin
    word_re <= read_data_re;
    word_im <= read_data_im;
  end

  // OPERANDS
  logic signed [9:0]  error_i [4];
  logic signed [9:0]  error_q [4];
  logic signed [3:0]  decision_i [4][3];
  logic signed [3:0]  decision_q [4][3];
  logic signed [11:0] older_i;          // sample field of the word read two taps ago
  logic signed [11:0] older_q;
  logic signed [11:0] old_i;
  logic signed [11:0] old_q;

  logic               feedback;
  logic signed [19:0] tap_re;
  logic signed [19:0] tap_im;
  logic signed [15:0] short_re;         // top 16 bits of the tap for the filter product
  logic signed [15:0] short_im;
  logic signed [11:0] filter_i;
  logic signed [11:0] filter_q;
  logic signed [11:0] update_i;
  logic signed [11:0] update_q;
  logic signed [9:0]  current_error_i;
  logic signed [9:0]  current_error_q;

  assign feedback = tag[2].tap >= FIRST_FEEDBACK;
  assign tap_re = word_re[19:0];
  assign tap_im = word_im[19:0];
  assign short_re = word_re[19:4];
  assign short_im = word_im[19:4];
  assign current_error_i = error_i[tag[2].slot];
  assign current_error_q = error_q[tag[2].slot];

  always_comb begin
    if (tag[2].tap == 4'd0) begin
      filter_i = new_late_i;
      filter_q = new_late_q;
    end else if (tag[2].tap == 4'd1) begin
      filter_i = new_early_i;
      filter_q = new_early_q;
    end else if (tag[2].tap == FIRST_FEEDBACK) begin
      filter_i = level_value(decision_i[tag[2].slot][0]);
      filter_q = level_value(decision_q[tag[2].slot][0]);
    end else if (feedback) begin
      filter_i = level_value(decision_i[tag[2].slot][1]);
      filter_q = level_value(decision_q[tag[2].slot][1]);
    end else begin
      filter_i = older_i;
      filter_q = older_q;
    end
  end

  // Held at zero without adaptation, so that the update multipliers stay still.
  always_comb begin
    if (!tag[2].adapt) begin
      update_i = 12'sd0;
      update_q = 12'sd0;
    end else if (tag[2].tap == FIRST_FEEDBACK) begin
      update_i = level_value(decision_i[tag[2].slot][1]);
      update_q = level_value(decision_q[tag[2].slot][1]);
    end else if (feedback) begin
      update_i = level_value(decision_i[tag[2].slot][2]);
      update_q = level_value(decision_q[tag[2].slot][2]);
    end else begin
      update_i = word_re[31:20];
      update_q = word_im[31:20];
    end
  end

  always_ff @(posedge tag2_clock) begin
    old_i <= word_re[31:20];
    old_q <= word_im[31:20];
    older_i <= old_i;
    older_q <= old_q;
  end

  // PRODUCTS
  logic signed [27:0] filter_ii, filter_qq, filter_iq, filter_qi;
  logic signed [21:0] update_ii, update_qq, update_qi, update_iq;

  eq_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_filter_ii (.partial_clk(tag2_clock), .sum_clk(tag3_clock), .a(short_re), .b(filter_i), .product(filter_ii));
  eq_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_filter_qq (.partial_clk(tag2_clock), .sum_clk(tag3_clock), .a(short_im), .b(filter_q), .product(filter_qq));
  eq_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_filter_iq (.partial_clk(tag2_clock), .sum_clk(tag3_clock), .a(short_re), .b(filter_q), .product(filter_iq));
  eq_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_filter_qi (.partial_clk(tag2_clock), .sum_clk(tag3_clock), .a(short_im), .b(filter_i), .product(filter_qi));

  eq_mult #(.A_WIDTH(10), .B_WIDTH(12)) u_update_ii (.partial_clk(update2_clock), .sum_clk(update3_clock), .a(current_error_i), .b(update_i), .product(update_ii));
  eq_mult #(.A_WIDTH(10), .B_WIDTH(12)) u_update_qq (.partial_clk(update2_clock), .sum_clk(update3_clock), .a(current_error_q), .b(update_q), .product(update_qq));
  eq_mult #(.A_WIDTH(10), .B_WIDTH(12)) u_update_qi (.partial_clk(update2_clock), .sum_clk(update3_clock), .a(current_error_q), .b(update_i), .product(update_qi));
  eq_mult #(.A_WIDTH(10), .B_WIDTH(12)) u_update_iq (.partial_clk(update2_clock), .sum_clk(update3_clock), .a(current_error_i), .b(update_q), .product(update_iq));

  // TAP AND SAMPLE CARRIED TO THE WRITE
  logic signed [19:0] carry_tap_re [3];
  logic signed [19:0] carry_tap_im [3];
  logic signed [11:0] carry_new_i [3];
  logic signed [11:0] carry_new_q [3];
  logic [2:0]         carry_tap_clock;
  logic [2:0]         carry_new_clock;

  assign carry_tap_clock = {update4_clock, update3_clock, update2_clock};
  assign carry_new_clock = {tag4_clock, tag3_clock, tag2_clock};

  for (genvar stage = 0; stage < 3; stage++) begin : g_carry
    logic signed [19:0] tap_in_re;
    logic signed [19:0] tap_in_im;
    logic signed [11:0] new_in_i;
    logic signed [11:0] new_in_q;
    logic signed [19:0] stored_tap_re;
    logic signed [19:0] stored_tap_im;
    logic signed [11:0] stored_new_i;
    logic signed [11:0] stored_new_q;

    if (stage == 0) begin : g_first
      assign tap_in_re = tap_re;
      assign tap_in_im = tap_im;
      assign new_in_i = feedback ? 12'sd0 : filter_i;
      assign new_in_q = feedback ? 12'sd0 : filter_q;
    end else begin : g_next
      assign tap_in_re = carry_tap_re[stage-1];
      assign tap_in_im = carry_tap_im[stage-1];
      assign new_in_i = carry_new_i[stage-1];
      assign new_in_q = carry_new_q[stage-1];
    end

    always_ff @(posedge carry_tap_clock[stage]) begin
      stored_tap_re <= tap_in_re;
      stored_tap_im <= tap_in_im;
    end

    always_ff @(posedge carry_new_clock[stage]) begin
      stored_new_i <= new_in_i;
      stored_new_q <= new_in_q;
    end

    assign carry_tap_re[stage] = stored_tap_re;
    assign carry_tap_im[stage] = stored_tap_im;
    assign carry_new_i[stage] = stored_new_i;
    assign carry_new_q[stage] = stored_new_q;
  end

  // FILTER SUM
  logic signed [23:0] term_re;
  logic signed [23:0] term_im;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  assign term_re = 24'(filter_ii >>> 5) - 24'(filter_qq >>> 5);
  assign term_im = 24'(filter_iq >>> 5) + 24'(filter_qi >>> 5);

  always_ff @(posedge tag4_clock) begin
    sum_re <= (tag[4].tap == 4'd0) ? term_re : sum_re + term_re;
    sum_im <= (tag[4].tap == 4'd0) ? term_im : sum_im + term_im;
  end

  // LMS STEP
  logic signed [22:0] gradient_re;
  logic signed [22:0] gradient_im;
  logic signed [22:0] delta_re;
  logic signed [22:0] delta_im;

  assign gradient_re = 23'(update_ii) + 23'(update_qq);
  assign gradient_im = 23'(update_qi) - 23'(update_iq);

  always_ff @(posedge update4_clock) begin
    delta_re <= round_shift(gradient_re, tag[4].shift);
    delta_im <= round_shift(gradient_im, tag[4].shift);
  end

  // WRITE PORT
  // The tap field of the write data is loaded only when the mask lets it through.
  logic signed [19:0] updated_re;
  logic signed [19:0] updated_im;
  logic               mask_sample;
  logic               mask_tap;
  logic               write_clock;
  logic               write_tap_clock;
  logic [11:0]        write_sample_re;
  logic [11:0]        write_sample_im;
  logic [19:0]        write_tap_re;
  logic [19:0]        write_tap_im;

  assign updated_re = saturate20(24'(carry_tap_re[2]) + 24'(delta_re));
  assign updated_im = saturate20(24'(carry_tap_im[2]) + 24'(delta_im));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= clear_write || tag[5].valid;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tag[5].valid || clear_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  clock_gate u_write_tap_gate (
    .clk         (clk),
    .enable      ((tag[5].valid && tag[5].adapt) || clear_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_tap_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      write_address <= '0;
      write_sample_re <= '0;
      write_sample_im <= '0;
      mask_sample <= 1'b0;
      mask_tap <= 1'b0;
    end else if (clear_write) begin
      write_address <= clear_address;
      write_sample_re <= '0;
      write_sample_im <= '0;
      mask_sample <= 1'b1;
      mask_tap <= 1'b1;
    end else begin
      write_address <= {tag[5].band, tag[5].slot, 1'b0, tag[5].tap};
      write_sample_re <= carry_new_i[2];
      write_sample_im <= carry_new_q[2];
      mask_sample <= 1'b1;
      mask_tap <= tag[5].adapt;
    end
  end

  always_ff @(posedge write_tap_clock) begin
    if (!rst_n) begin
      write_tap_re <= '0;
      write_tap_im <= '0;
    end else if (clear_write) begin
      write_tap_re <= (clear_address[3:0] == 4'(CENTRE)) ? 20'h2_0000 : 20'h0;
      write_tap_im <= '0;
    end else begin
      write_tap_re <= updated_re;
      write_tap_im <= updated_im;
    end
  end

  assign write_data_re = {write_sample_re, write_tap_re};
  assign write_data_im = {write_sample_im, write_tap_im};
  assign write_mask = {{12{mask_sample}}, {20{mask_tap}}};

  // EQUALIZED VALUE
  logic               equalized_last;
  logic               equalized_valid;
  logic [1:0]         equalized_slot;
  logic signed [15:0] equalized_i;
  logic signed [15:0] equalized_q;
  logic               equalized_clock;

  assign equalized_last = tag[5].valid && (tag[5].tap == LAST_TAP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      equalized_valid <= 1'b0;
    end else begin
      equalized_valid <= equalized_last;
    end
  end

  clock_gate u_equalized_gate (
    .clk         (clk),
    .enable      (equalized_last || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (equalized_clock)
  );

  always_ff @(posedge equalized_clock) begin
    if (!rst_n) begin
      equalized_slot <= '0;
      equalized_i <= '0;
      equalized_q <= '0;
    end else begin
      equalized_slot <= tag[5].slot;
      equalized_i <= saturate16(24'((25'(sum_re) + 25'sd8) >>> 4));
      equalized_q <= saturate16(24'((25'(sum_im) + 25'sd8) >>> 4));
    end
  end

  // SLICER
  logic signed [3:0]  level_i;
  logic signed [3:0]  level_q;
  logic signed [9:0]  new_error_i;
  logic signed [9:0]  new_error_q;

  assign level_i = slice_level(equalized_i[15:11]);
  assign level_q = slice_level(equalized_q[15:11]);
  assign new_error_i = error_value(decision_value(level_i), equalized_i);
  assign new_error_q = error_value(decision_value(level_q), equalized_q);

  // ERROR AND DECISION HISTORY
  for (genvar index = 0; index < 4; index++) begin : g_history
    logic              history_clock;
    logic signed [9:0] stored_error_i;
    logic signed [9:0] stored_error_q;
    logic signed [3:0] stored_decision_i [3];
    logic signed [3:0] stored_decision_q [3];

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((equalized_valid && equalized_slot == 2'(index)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (history_clock)
    );

    always_ff @(posedge history_clock) begin
      if (!rst_n) begin
        stored_error_i <= '0;
        stored_error_q <= '0;
        for (int age = 0; age < 3; age++) begin
          stored_decision_i[age] <= '0;
          stored_decision_q[age] <= '0;
        end
      end else begin
        stored_error_i <= new_error_i;
        stored_error_q <= new_error_q;
        stored_decision_i[0] <= level_i;
        stored_decision_q[0] <= level_q;
        for (int age = 1; age < 3; age++) begin
          stored_decision_i[age] <= stored_decision_i[age-1];
          stored_decision_q[age] <= stored_decision_q[age-1];
        end
      end
    end

    assign error_i[index] = stored_error_i;
    assign error_q[index] = stored_error_q;

    for (genvar age = 0; age < 3; age++) begin : g_age
      assign decision_i[index][age] = stored_decision_i[age];
      assign decision_q[index][age] = stored_decision_q[age];
    end
  end

  // SYMBOL OUTPUT
  // The symbol fields are zero whenever sym_valid is low, so they are clocked only to load or
  // to clear.
  logic symbol_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= equalized_valid;
    end
  end

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (equalized_valid || sym_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    if (!rst_n) begin
      sym_index <= '0;
      sym_i <= '0;
      sym_q <= '0;
    end else if (equalized_valid) begin
      sym_index <= {equalized_slot, eq_index};
      sym_i <= soft_value(equalized_i);
      sym_q <= soft_value(equalized_q);
    end else begin
      sym_index <= '0;
      sym_i <= '0;
      sym_q <= '0;
    end
  end

  // ARITHMETIC HELPERS
  function automatic logic signed [11:0] level_value(input logic signed [3:0] level);
    return 12'($signed({level, 1'b1, 6'b0}));
  endfunction

  function automatic logic signed [16:0] decision_value(input logic signed [3:0] level);
    return 17'($signed({level, 1'b1, 10'b0}));
  endfunction

  function automatic logic signed [3:0] slice_level(input logic signed [4:0] coarse);
    if (coarse > 5'sd7) begin
      return 4'sd7;
    end
    if (coarse < -5'sd8) begin
      return -4'sd8;
    end
    return coarse[3:0];
  endfunction

  function automatic logic signed [11:0] soft_value(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + 17'sd8) >>> 4;
    if (rounded > 17'sd2047) begin
      return 12'sd2047;
    end
    return rounded[11:0];
  endfunction

  function automatic logic signed [22:0] round_shift(input logic signed [22:0] value, input logic [3:0] shift);
    logic signed [23:0] shifted;
    shifted = ($signed({value, 1'b0}) >>> shift) + 24'sd1;
    return 23'(shifted >>> 1);
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      return 20'sd524287;
    end
    if (value < -24'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sd32767;
    end
    if (value < -24'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [9:0] error_value(input logic signed [16:0] decision, input logic signed [15:0] value);
    logic signed [13:0] scaled;
    scaled = 14'((18'(decision) - 18'(value) + 18'sd8) >>> 4);
    if (scaled > 14'sd511) begin
      return 10'sd511;
    end
    if (scaled < -14'sd512) begin
      return -10'sd512;
    end
    return scaled[9:0];
  endfunction

endmodule
