// Odd-stacked 32-point real DFT of the branch outputs as a 16-point radix-4 FFT.
module fb_dft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         test_enable,
  input  logic         run,
  input  logic         branch_valid,
  input  logic [1:0]   branch_group,
  input  logic [143:0] branches,
  output logic         column_write,   // four results G_{c+4d}, d = 0..3, are final
  output logic [1:0]   column_index,   // c
  output logic [127:0] column_values   // G_{c+4d} saturated, {re, im} in bits 32d+31:32d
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

  // BRANCH BUFFERS
  // Groups 0 and 1 wait for the groups 2 and 3 that pair with them. Group 3
  // replaces group 2 in branch_high once that has been used.
  logic signed [17:0] branch_first [8];
  logic signed [17:0] branch_second [8];
  logic signed [17:0] branch_high [8];
  logic [2:0]         branch_clock;

  for (genvar h = 0; h < 3; h++) begin : g_branch_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (branch_valid && (h == 2 ? branch_group[1] : branch_group == 2'(h))),
      .test_enable (test_enable),
      .gated_clk   (branch_clock[h])
    );
  end

  always_ff @(posedge branch_clock[0]) begin
    for (int l = 0; l < 8; l++) begin
      branch_first[l] <= branches[18*l +: 18];
    end
  end

  always_ff @(posedge branch_clock[1]) begin
    for (int l = 0; l < 8; l++) begin
      branch_second[l] <= branches[18*l +: 18];
    end
  end

  always_ff @(posedge branch_clock[2]) begin
    for (int l = 0; l < 8; l++) begin
      branch_high[l] <= branches[18*l +: 18];
    end
  end

  // SEQUENCE
  // Counts 0 to 15 feed the pre-rotation of g_q, counts 16 to 31 the twiddles
  // of the second stage, column by column in the order c = 0, 3, 2, 1.
  logic       sequence_active;
  logic [4:0] sequence_count;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      sequence_active <= 1'b0;
      sequence_count  <= 5'd0;
    end else if (!run) begin
      sequence_active <= 1'b0;
      sequence_count  <= 5'd0;
    end else if (branch_valid && branch_group == 2'd2) begin
      sequence_active <= 1'b1;
      sequence_count  <= 5'd0;
    end else if (sequence_active) begin
      sequence_active <= sequence_count != 5'd31;
      sequence_count  <= sequence_count + 5'd1;
    end
  end

  // The second half of the pre-rotation takes q = 8, 12, 9, 13, 10, 14, 11, 15
  // so that g_12 to g_15 are stored before the second stage reads their rows.
  logic               second_stage;
  logic [3:0]         q;
  logic [1:0]         row;
  logic [1:0]         column;
  logic signed [17:0] rotated_re [16];
  logic signed [17:0] rotated_im [16];
  logic signed [19:0] first_re;
  logic signed [19:0] first_im;
  logic signed [19:0] data_re;
  logic signed [19:0] data_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_difference;
  logic signed [15:0] weight_sum;

  assign second_stage = sequence_count[4];
  assign q            = sequence_count[3] ? {1'b1, sequence_count[0], sequence_count[2:1]} : sequence_count[3:0];
  assign row          = sequence_count[1:0];
  assign column       = 2'd0 - sequence_count[3:2];

  // FIRST STAGE
  // Y_b[c] sums j^(ac) g_{4a+b} over a as the second stage reads it. Turning
  // by j^t picks the real or imaginary part and a sign.
  logic signed [19:0] term_re [4];
  logic signed [19:0] term_im [4];
  logic [3:0]         term_negate_re;
  logic [3:0]         term_negate_im;

  for (genvar a = 0; a < 4; a++) begin : g_term
    logic [1:0]         turns;
    logic signed [17:0] entry_re;
    logic signed [17:0] entry_im;

    assign turns             = 2'(a) * column;
    assign entry_re          = rotated_re[{2'(a), row}];
    assign entry_im          = rotated_im[{2'(a), row}];
    assign term_negate_re[a] = turns[0] ^ turns[1];
    assign term_negate_im[a] = turns[1];
    assign term_re[a]        = 20'(turns[0] ? entry_im : entry_re) ^ {20{term_negate_re[a]}};
    assign term_im[a]        = 20'(turns[0] ? entry_re : entry_im) ^ {20{term_negate_im[a]}};
  end

  assign first_re = term_re[0] + term_re[1] + term_re[2] + term_re[3]
                  + 20'(term_negate_re[1]) + 20'(term_negate_re[2]) + 20'(term_negate_re[3]);
  assign first_im = term_im[0] + term_im[1] + term_im[2] + term_im[3]
                  + 20'(term_negate_im[1]) + 20'(term_negate_im[2]) + 20'(term_negate_im[3]);

  always_comb begin
    if (second_stage) begin
      data_re = first_re;
      data_im = first_im;
    end else begin
      data_re = 20'(q[3] ? branch_second[q[2:0]] : branch_first[q[2:0]]);
      data_im = 20'(branch_high[q[2:0]]);
    end
  end

  // TWIDDLES
  // Q2.14, c = round(2^14 cos) and d = round(2^14 sin) of pi q / 32 for the
  // pre-rotation and of 2 pi b c / 16 for the second stage, held as c, d - c
  // and c + d.
  logic [3:0] twiddle_index;

  assign twiddle_index = 4'(row * column);

  always_comb begin
    if (second_stage) begin
      case (twiddle_index)
        4'd0:    {weight_re, weight_difference, weight_sum} = {16'sd16384, -16'sd16384, 16'sd16384};
        4'd1:    {weight_re, weight_difference, weight_sum} = {16'sd15137, -16'sd8867, 16'sd21407};
        4'd2:    {weight_re, weight_difference, weight_sum} = {16'sd11585, 16'sd0, 16'sd23170};
        4'd3:    {weight_re, weight_difference, weight_sum} = {16'sd6270, 16'sd8867, 16'sd21407};
        4'd4:    {weight_re, weight_difference, weight_sum} = {16'sd0, 16'sd16384, 16'sd16384};
        4'd6:    {weight_re, weight_difference, weight_sum} = {-16'sd11585, 16'sd23170, 16'sd0};
        4'd9:    {weight_re, weight_difference, weight_sum} = {-16'sd15137, 16'sd8867, -16'sd21407};
        default: {weight_re, weight_difference, weight_sum} = {16'sd0, 16'sd0, 16'sd0};
      endcase
    end else begin
      case (q)
        4'd0:    {weight_re, weight_difference, weight_sum} = {16'sd16384, -16'sd16384, 16'sd16384};
        4'd1:    {weight_re, weight_difference, weight_sum} = {16'sd16305, -16'sd14699, 16'sd17911};
        4'd2:    {weight_re, weight_difference, weight_sum} = {16'sd16069, -16'sd12873, 16'sd19265};
        4'd3:    {weight_re, weight_difference, weight_sum} = {16'sd15679, -16'sd10923, 16'sd20435};
        4'd4:    {weight_re, weight_difference, weight_sum} = {16'sd15137, -16'sd8867, 16'sd21407};
        4'd5:    {weight_re, weight_difference, weight_sum} = {16'sd14449, -16'sd6726, 16'sd22172};
        4'd6:    {weight_re, weight_difference, weight_sum} = {16'sd13623, -16'sd4521, 16'sd22725};
        4'd7:    {weight_re, weight_difference, weight_sum} = {16'sd12665, -16'sd2271, 16'sd23059};
        4'd8:    {weight_re, weight_difference, weight_sum} = {16'sd11585, 16'sd0, 16'sd23170};
        4'd9:    {weight_re, weight_difference, weight_sum} = {16'sd10394, 16'sd2271, 16'sd23059};
        4'd10:   {weight_re, weight_difference, weight_sum} = {16'sd9102, 16'sd4521, 16'sd22725};
        4'd11:   {weight_re, weight_difference, weight_sum} = {16'sd7723, 16'sd6726, 16'sd22172};
        4'd12:   {weight_re, weight_difference, weight_sum} = {16'sd6270, 16'sd8867, 16'sd21407};
        4'd13:   {weight_re, weight_difference, weight_sum} = {16'sd4756, 16'sd10923, 16'sd20435};
        4'd14:   {weight_re, weight_difference, weight_sum} = {16'sd3196, 16'sd12873, 16'sd19265};
        default: {weight_re, weight_difference, weight_sum} = {16'sd1606, 16'sd14699, 16'sd17911};
      endcase
    end
  end

  // SHARED MULTIPLIER
  logic signed [19:0] product_re;
  logic signed [19:0] product_im;
  logic [2:0]         tag_valid;
  logic [2:0]         tag_second;
  logic [3:0]         tag_index [3];

  fb_complex_multiplier u_multiplier (
    .clk               (clk),
    .data_re           (data_re),
    .data_im           (data_im),
    .weight_re         (weight_re),
    .weight_difference (weight_difference),
    .weight_sum        (weight_sum),
    .product_re        (product_re),
    .product_im        (product_im)
  );

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      tag_valid <= 3'd0;
    end else if (!run) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], sequence_active};
    end
  end

  always_ff @(posedge clk) begin
    tag_second   <= {tag_second[1:0], second_stage};
    tag_index[0] <= second_stage ? {column, row} : q;
    tag_index[1] <= tag_index[0];
    tag_index[2] <= tag_index[1];
  end

  // PRE-ROTATION STORE
  // Each g_q has its own clock gate because the entries are written one at a
  // time. The values fit in 18 bits.
  logic store_write;

  assign store_write = tag_valid[2] && !tag_second[2];

  for (genvar e = 0; e < 16; e++) begin : g_rotated
    logic               entry_clock;
    logic signed [17:0] entry_re;
    logic signed [17:0] entry_im;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && tag_index[2] == 4'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_re <= product_re[17:0];
      entry_im <= product_im[17:0];
    end

    assign rotated_re[e] = entry_re;
    assign rotated_im[e] = entry_im;
  end

  // SECOND STAGE
  // G_{c+4d} sums j^(bd) Z_b[c] over b. The b = 0 term starts the sum.
  logic               second_update;
  logic [1:0]         second_b;
  logic signed [21:0] g_re [4];
  logic signed [21:0] g_im [4];

  assign second_update = tag_valid[2] && tag_second[2];
  assign second_b      = tag_index[2][1:0];

  logic second_clock;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_update),
    .test_enable (test_enable),
    .gated_clk   (second_clock)
  );

  // The turn, the signs and the clear of each accumulator are decoded from
  // tag_index[1], one cycle ahead of the product they apply to, so that the
  // adders start from registers.
  for (genvar d = 0; d < 4; d++) begin : g_result
    logic [1:0]         next_turns;
    logic               swap;
    logic               negate_re;
    logic               negate_im;
    logic               clear;
    logic signed [21:0] old_re;
    logic signed [21:0] old_im;
    logic signed [21:0] part_re;
    logic signed [21:0] part_im;

    assign next_turns = 2'(tag_index[1][1:0] * d);

    always_ff @(posedge clk) begin
      swap      <= next_turns[0];
      negate_re <= next_turns[0] ^ next_turns[1];
      negate_im <= next_turns[1];
      clear     <= tag_index[1][1:0] == 2'd0;
    end

    assign old_re  = clear ? 22'sd0 : g_re[d];
    assign old_im  = clear ? 22'sd0 : g_im[d];
    assign part_re = swap ? 22'(product_im) : 22'(product_re);
    assign part_im = swap ? 22'(product_re) : 22'(product_im);

    always_ff @(posedge second_clock) begin
      g_re[d] <= old_re + (part_re ^ {22{negate_re}}) + 22'(negate_re);
      g_im[d] <= old_im + (part_im ^ {22{negate_im}}) + 22'(negate_im);
    end
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      column_write <= 1'b0;
    end else if (!run) begin
      column_write <= 1'b0;
    end else begin
      column_write <= second_update && (second_b == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    column_index <= tag_index[2][3:2];
  end

  // SATURATE
  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  for (genvar d = 0; d < 4; d++) begin : g_saturate
    assign column_values[32*d +: 32] = {saturate(g_re[d]), saturate(g_im[d])};
  end

endmodule
