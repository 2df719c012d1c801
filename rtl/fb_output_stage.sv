// Reorders the FFT results into subchannel order and turns them to baseband.
module fb_output_stage (
  input  logic         clk,
  input  logic         rst_n,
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

  // RESULT BUFFER
  // Columns arrive in the order c = 0, 3, 2, 1, four cycles apart, and are read
  // out over 32 cycles. Columns 0 and 3 are still being read when the next
  // frame writes them, so they have one bank per frame parity. Columns 1 and
  // 2 are read within the 32 cycles after their write and need only one.
  logic [31:0] single_bank [8];       // {c == 2, d}
  logic [31:0] double_bank [16];      // {frame parity, c == 3, d}
  logic        write_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
      .enable      (bank_write[k]),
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 9'd0;
      read_active <= 1'b0;
      read_count  <= 5'd0;
      frame       <= 2'd0;
    end else if (!run) begin
      start_delay <= 9'd0;
      read_active <= 1'b0;
      read_count  <= 5'd0;
      frame       <= 2'd0;
    end else begin
      start_delay <= {start_delay[7:0], column_write && column_index == 2'd0};
      if (start_delay[8]) begin
        read_active <= 1'b1;
        read_count  <= 5'd0;
      end else if (read_active) begin
        read_active <= read_count != 5'd31;
        read_count  <= read_count + 5'd1;
      end
      if (read_active && read_count == 5'd31) begin
        frame <= frame + 2'd1;
      end
    end
  end

  // SELECT
  // X_s is G_{s/2} for even s and the conjugate of G_{(31-s)/2} for odd s.
  logic [3:0]  subchannel;
  logic [3:0]  result_index;
  logic [1:0]  c;
  logic [1:0]  d;
  logic [31:0] entry;

  assign subchannel   = read_count[4:1];
  assign result_index = subchannel[0] ? {1'b1, ~subchannel[3:1]} : {1'b0, subchannel[3:1]};
  assign c            = result_index[1:0];
  assign d            = result_index[3:2];
  assign entry        = (c == 2'd1 || c == 2'd2) ? single_bank[{c == 2'd2, d}] : double_bank[{frame[0], c == 2'd3, d}];

  // BASEBAND
  // Multiply by (-1)^(sm) (-j)^m. Negation saturates, so -32768 gives 32767.
  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : 16'(-value);
  endfunction

  logic [15:0] conjugate_re;
  logic [15:0] conjugate_im;
  logic [1:0]  turns;
  logic [15:0] baseband_i;
  logic [15:0] baseband_q;

  assign conjugate_re = entry[31:16];
  assign conjugate_im = subchannel[0] ? negate(entry[15:0]) : entry[15:0];
  assign turns        = 2'(3 * frame) + {subchannel[0] && frame[0], 1'b0};

  always_comb begin
    case (turns)
      2'd0:    {baseband_i, baseband_q} = {conjugate_re, conjugate_im};
      2'd1:    {baseband_i, baseband_q} = {negate(conjugate_im), conjugate_re};
      2'd2:    {baseband_i, baseband_q} = {negate(conjugate_re), negate(conjugate_im)};
      default: {baseband_i, baseband_q} = {conjugate_im, negate(conjugate_re)};
    endcase
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_index     <= 4'd0;
      out_frame_odd <= 1'b0;
      out_i         <= 16'd0;
      out_q         <= 16'd0;
    end else begin
      out_valid <= run && read_active && !read_count[0];
      if (run && read_active && !read_count[0]) begin
        out_index     <= subchannel;
        out_frame_odd <= frame[0];
        out_i         <= baseband_i;
        out_q         <= baseband_q;
      end
    end
  end

endmodule
