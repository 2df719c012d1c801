// Feed-forward and decision-feedback taps with their LMS update, and the slicer.
module eq_taps #(
  parameter int EQ_TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         eq_index,
  input  logic               slot_start,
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

  // SLOT TIMING
  logic [FIRST_READ:1] slot_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[FIRST_READ-1:1], slot_start};
    end
  end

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

  always_ff @(posedge clk) begin
    if (slot_delay[31]) begin
      slot <= stage_slot;
      {band, adapt, step_ff, step_fb} <= stage_config;
      new_early_i <= early_i;
      new_early_q <= early_q;
      new_late_i <= late_i;
      new_late_q <= late_q;
    end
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      issue_count <= '0;
      for (int stage = 0; stage < 6; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      issue_busy <= issue_valid && (issue_tap != LAST_TAP);
      issue_count <= issue_tap + 4'd1;
      tag[0] <= issue;
      for (int stage = 1; stage < 6; stage++) begin
        tag[stage] <= tag[stage-1];
      end
    end
  end

  assign read_enable = tag[0].valid;
  assign read_address = {tag[0].band, tag[0].slot, 1'b0, tag[0].tap};

  // READ DATA
  logic [31:0] word_re;
  logic [31:0] word_im;

  always_ff @(posedge clk) begin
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

  always_comb begin
    if (tag[2].tap == FIRST_FEEDBACK) begin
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

  always_ff @(posedge clk) begin
    if (tag[2].valid) begin
      old_i <= word_re[31:20];
      old_q <= word_im[31:20];
      older_i <= old_i;
      older_q <= old_q;
    end
  end

  // PRODUCTS
  logic signed [27:0] filter_ii, filter_qq, filter_iq, filter_qi;
  logic signed [21:0] update_ii, update_qq, update_qi, update_iq;

  eq_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_filter_ii (.partial_clk(clk), .sum_clk(clk), .a(short_re), .b(filter_i), .product(filter_ii));
  eq_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_filter_qq (.partial_clk(clk), .sum_clk(clk), .a(short_im), .b(filter_q), .product(filter_qq));
  eq_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_filter_iq (.partial_clk(clk), .sum_clk(clk), .a(short_re), .b(filter_q), .product(filter_iq));
  eq_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_filter_qi (.partial_clk(clk), .sum_clk(clk), .a(short_im), .b(filter_i), .product(filter_qi));

  eq_mult #(.A_WIDTH(10), .B_WIDTH(12)) u_update_ii (.partial_clk(clk), .sum_clk(clk), .a(current_error_i), .b(update_i), .product(update_ii));
  eq_mult #(.A_WIDTH(10), .B_WIDTH(12)) u_update_qq (.partial_clk(clk), .sum_clk(clk), .a(current_error_q), .b(update_q), .product(update_qq));
  eq_mult #(.A_WIDTH(10), .B_WIDTH(12)) u_update_qi (.partial_clk(clk), .sum_clk(clk), .a(current_error_q), .b(update_i), .product(update_qi));
  eq_mult #(.A_WIDTH(10), .B_WIDTH(12)) u_update_iq (.partial_clk(clk), .sum_clk(clk), .a(current_error_i), .b(update_q), .product(update_iq));

  // TAP AND SAMPLE CARRIED TO THE WRITE
  logic signed [19:0] carry_tap_re [3];
  logic signed [19:0] carry_tap_im [3];
  logic signed [11:0] carry_new_i [3];
  logic signed [11:0] carry_new_q [3];

  always_ff @(posedge clk) begin
    carry_tap_re[0] <= tap_re;
    carry_tap_im[0] <= tap_im;
    carry_new_i[0] <= feedback ? 12'sd0 : filter_i;
    carry_new_q[0] <= feedback ? 12'sd0 : filter_q;
    for (int stage = 1; stage < 3; stage++) begin
      carry_tap_re[stage] <= carry_tap_re[stage-1];
      carry_tap_im[stage] <= carry_tap_im[stage-1];
      carry_new_i[stage] <= carry_new_i[stage-1];
      carry_new_q[stage] <= carry_new_q[stage-1];
    end
  end

  // FILTER SUM
  logic signed [23:0] term_re;
  logic signed [23:0] term_im;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  assign term_re = 24'(filter_ii >>> 5) - 24'(filter_qq >>> 5);
  assign term_im = 24'(filter_iq >>> 5) + 24'(filter_qi >>> 5);

  always_ff @(posedge clk) begin
    if (tag[4].valid) begin
      sum_re <= (tag[4].tap == 4'd0) ? term_re : sum_re + term_re;
      sum_im <= (tag[4].tap == 4'd0) ? term_im : sum_im + term_im;
    end
  end

  // LMS STEP
  logic signed [22:0] gradient_re;
  logic signed [22:0] gradient_im;
  logic signed [22:0] delta_re;
  logic signed [22:0] delta_im;

  assign gradient_re = 23'(update_ii) + 23'(update_qq);
  assign gradient_im = 23'(update_qi) - 23'(update_iq);

  always_ff @(posedge clk) begin
    delta_re <= round_shift(gradient_re, tag[4].shift);
    delta_im <= round_shift(gradient_im, tag[4].shift);
  end

  // WRITE PORT
  logic signed [19:0] updated_re;
  logic signed [19:0] updated_im;

  assign updated_re = saturate20(24'(carry_tap_re[2]) + 24'(delta_re));
  assign updated_im = saturate20(24'(carry_tap_im[2]) + 24'(delta_im));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data_re <= '0;
      write_data_im <= '0;
      write_mask <= '0;
    end else if (clear_write) begin
      write_enable <= 1'b1;
      write_address <= clear_address;
      write_data_re <= (clear_address[3:0] == 4'(CENTRE)) ? 32'h0002_0000 : 32'h0;
      write_data_im <= 32'h0;
      write_mask <= 32'hFFFF_FFFF;
    end else begin
      write_enable <= tag[5].valid;
      write_address <= {tag[5].band, tag[5].slot, 1'b0, tag[5].tap};
      write_data_re <= {carry_new_i[2], updated_re};
      write_data_im <= {carry_new_q[2], updated_im};
      write_mask <= tag[5].adapt ? 32'hFFFF_FFFF : 32'hFFF0_0000;
    end
  end

  // EQUALIZED VALUE
  logic               equalized_valid;
  logic [1:0]         equalized_slot;
  logic signed [15:0] equalized_i;
  logic signed [15:0] equalized_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      equalized_valid <= 1'b0;
      equalized_slot <= '0;
      equalized_i <= '0;
      equalized_q <= '0;
    end else begin
      equalized_valid <= tag[5].valid && (tag[5].tap == LAST_TAP);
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        error_i[index] <= '0;
        error_q[index] <= '0;
        for (int age = 0; age < 3; age++) begin
          decision_i[index][age] <= '0;
          decision_q[index][age] <= '0;
        end
      end
    end else if (equalized_valid) begin
      error_i[equalized_slot] <= new_error_i;
      error_q[equalized_slot] <= new_error_q;
      decision_i[equalized_slot][0] <= level_i;
      decision_q[equalized_slot][0] <= level_q;
      for (int age = 1; age < 3; age++) begin
        decision_i[equalized_slot][age] <= decision_i[equalized_slot][age-1];
        decision_q[equalized_slot][age] <= decision_q[equalized_slot][age-1];
      end
    end
  end

  // SYMBOL OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_index <= '0;
      sym_i <= '0;
      sym_q <= '0;
    end else if (equalized_valid) begin
      sym_valid <= 1'b1;
      sym_index <= {equalized_slot, eq_index};
      sym_i <= soft_value(equalized_i);
      sym_q <= soft_value(equalized_q);
    end else begin
      sym_valid <= 1'b0;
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
