// Reorders the FFT results into subchannel order and turns them to baseband.
module fb_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         test_enable,
  input  logic         run,
  input  logic         column_write,
  input  logic [1:0]   column_index,
  input  logic [127:0] column_values,
  output logic         out_valid,
  output logic [3:0]   out_index,
  output logic         out_frame_odd,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q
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

  // RESULT BUFFER
  // Columns arrive in the order c = 0, 3, 2, 1, four cycles apart, and are read
  // out over 32 cycles. Columns 0 and 3 are still being read when the next
  // frame writes them, so they have one bank per frame parity. Columns 1 and
  // 2 are read within the 32 cycles after their write and need only one.
  logic [31:0] single_bank [8];       // {c == 2, d}
  logic [31:0] double_bank [16];      // {frame parity, c == 3, d}
  logic        write_odd;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      write_odd <= 1'b0;
    end else if (!run) begin
      write_odd <= 1'b0;
    end else if (column_write && column_index == 2'd1) begin
      write_odd <= !write_odd;
    end
  end

  // One clock gate for each column and bank: 1, 2, then 0 and 3 of each parity.
  logic [5:0] bank_write;

  assign bank_write[0] = column_write && column_index == 2'd1;
  assign bank_write[1] = column_write && column_index == 2'd2;
  assign bank_write[2] = column_write && column_index == 2'd0 && !write_odd;
  assign bank_write[3] = column_write && column_index == 2'd3 && !write_odd;
  assign bank_write[4] = column_write && column_index == 2'd0 && write_odd;
  assign bank_write[5] = column_write && column_index == 2'd3 && write_odd;

  for (genvar k = 0; k < 6; k++) begin : g_bank
    logic        bank_clock;
    logic [31:0] bank_value [4];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[k] || !unit_rst_n),
      .test_enable (test_enable),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      for (int d = 0; d < 4; d++) begin
        bank_value[d] <= column_values[32*d +: 32];
      end
    end

    for (genvar d = 0; d < 4; d++) begin : g_entry
      if (k < 2) begin : g_single
        assign single_bank[4*k + d] = bank_value[d];
      end else begin : g_double
        assign double_bank[4*(k-2) + d] = bank_value[d];
      end
    end
  end

  // READ SEQUENCE
  // The first read comes 9 cycles after column 0 is written, the earliest
  // cycle at which column 1 is in place for its first slot.
  logic [8:0] start_delay;
  logic       read_active;
  logic [4:0] read_count;
  logic [1:0] frame;
  logic       active_next;
  logic [4:0] count_next;
  logic [1:0] frame_next;

  always_comb begin
    active_next = read_active;
    count_next  = read_count;
    frame_next  = frame;
    if (!run) begin
      active_next = 1'b0;
      count_next  = 5'd0;
      frame_next  = 2'd0;
    end else begin
      if (start_delay[8]) begin
        active_next = 1'b1;
        count_next  = 5'd0;
      end else if (read_active) begin
        active_next = read_count != 5'd31;
        count_next  = read_count + 5'd1;
      end
      if (read_active && read_count == 5'd31) begin
        frame_next = frame + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      start_delay <= 9'd0;
      read_active <= 1'b0;
      read_count  <= 5'd0;
      frame       <= 2'd0;
    end else begin
      start_delay <= run ? {start_delay[7:0], column_write && column_index == 2'd0} : 9'd0;
      read_active <= active_next;
      read_count  <= count_next;
      frame       <= frame_next;
    end
  end

  // SELECT
  // X_s is G_{s/2} for even s and the conjugate of G_{(31-s)/2} for odd s.
  // The entry is decoded from the next count into a one-hot select register,
  // so that the wide read mux starts from registers.
  logic [3:0]  subchannel;
  logic [3:0]  next_subchannel;
  logic [3:0]  next_result;
  logic [1:0]  next_c;
  logic [1:0]  next_d;
  logic [7:0]  single_select;
  logic [15:0] double_select;
  logic [31:0] entry;

  assign subchannel      = read_count[4:1];
  assign next_subchannel = count_next[4:1];
  assign next_result     = next_subchannel[0] ? {1'b1, ~next_subchannel[3:1]} : {1'b0, next_subchannel[3:1]};
  assign next_c          = next_result[1:0];
  assign next_d          = next_result[3:2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      single_select[k] <= (next_c == 2'd1 || next_c == 2'd2) && 3'(k) == {next_c == 2'd2, next_d};
    end
    for (int k = 0; k < 16; k++) begin
      double_select[k] <= (next_c == 2'd0 || next_c == 2'd3) && 4'(k) == {frame_next[0], next_c == 2'd3, next_d};
    end
  end

  always_comb begin
    entry = 32'd0;
    for (int k = 0; k < 8; k++) begin
      entry = entry | (single_bank[k] & {32{single_select[k]}});
    end
    for (int k = 0; k < 16; k++) begin
      entry = entry | (double_bank[k] & {32{double_select[k]}});
    end
  end

  // READ REGISTER
  // The selected entry is registered before the baseband turn, so that the
  // bank select and the negations fall in separate cycles. This adds one
  // cycle of latency and moves no read against the bank writes.
  //
  // The turn (-j)^m of the conjugate re + j cim, where cim is -im for odd s,
  // takes each output from re, -re, im, -im or -(-im), the last of which
  // differs from im only at -32768 because negation saturates. Each output
  // gets a one-hot choice of these five, decoded here.
  logic        held_valid;
  logic [3:0]  held_subchannel;
  logic        held_odd;
  logic [31:0] held_entry;
  logic [4:0]  held_source_i;        // {-(-im), -im, im, -re, re}
  logic [4:0]  held_source_q;
  logic        conjugate;
  logic [1:0]  turns;

  assign conjugate = subchannel[0];
  assign turns     = 2'(3 * frame) + {conjugate && frame[0], 1'b0};

  logic held_load;
  logic held_clock;

  assign held_load = run && read_active && !read_count[0];

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_load;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load || !unit_rst_n),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_subchannel <= subchannel;
    held_odd        <= frame[0];
    held_entry      <= entry;
    case (turns)
      2'd0: begin
        held_source_i <= 5'b00001;
        held_source_q <= conjugate ? 5'b01000 : 5'b00100;
      end
      2'd1: begin
        held_source_i <= conjugate ? 5'b10000 : 5'b01000;
        held_source_q <= 5'b00001;
      end
      2'd2: begin
        held_source_i <= 5'b00010;
        held_source_q <= conjugate ? 5'b10000 : 5'b01000;
      end
      default: begin
        held_source_i <= conjugate ? 5'b01000 : 5'b00100;
        held_source_q <= 5'b00010;
      end
    endcase
  end

  // BASEBAND
  // Multiply by (-1)^(sm) (-j)^m. Negation saturates, so -32768 gives 32767.
  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : 16'(-value);
  endfunction

  function automatic logic [15:0] pick(input logic [4:0] source, input logic [15:0] candidates [5]);
    logic [15:0] value;
    value = 16'd0;
    for (int k = 0; k < 5; k++) begin
      value = value | (candidates[k] & {16{source[k]}});
    end
    return value;
  endfunction

  logic [15:0] candidates [5];
  logic [15:0] baseband_i;
  logic [15:0] baseband_q;

  assign candidates[0] = held_entry[31:16];
  assign candidates[1] = negate(held_entry[31:16]);
  assign candidates[2] = held_entry[15:0];
  assign candidates[3] = negate(held_entry[15:0]);
  assign candidates[4] = (held_entry[15:0] == 16'h8000) ? 16'h8001 : held_entry[15:0];
  assign baseband_i    = pick(held_source_i, candidates);
  assign baseband_q    = pick(held_source_q, candidates);

  // OUTPUT REGISTERS
  logic out_load;
  logic out_clock;

  assign out_load = run && held_valid;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !unit_rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      out_index     <= 4'd0;
      out_frame_odd <= 1'b0;
      out_i         <= 16'd0;
      out_q         <= 16'd0;
    end else begin
      out_index     <= held_subchannel;
      out_frame_odd <= held_odd;
      out_i         <= baseband_i;
      out_q         <= baseband_q;
    end
  end

endmodule
