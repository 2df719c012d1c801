// Delay line of ADC samples in three single-port memories, read eight samples a cycle.
module fb_sample_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        lane_load,       // the lane registers load in this cycle
  input  logic        run,
  input  logic        sample_valid,
  input  logic [11:0] sample,
  output logic        frame_done,      // last sample of a frame accepted in the previous cycle
  input  logic        read_start,      // loads the frame base, reads follow from the next cycle
  input  logic        read_active,
  input  logic        read_last_tap,   // tap index 7 of a group
  input  logic        read_zero,       // the eight samples lie before the first sample
  output logic [95:0] lane_samples     // lane l in bits 12l+11:12l, three cycles after the read
);

  // WORD POSITIONS
  // A word index w is kept as (address, memory) = (w div 3, w mod 3). The
  // three memories hold 192 words, so the address wraps with w.
  logic [5:0] base_address;            // word holding samples 16m+8..16m+11
  logic [1:0] base_memory;
  logic [5:0] read_address;            // lower of the two words read
  logic [1:0] read_memory;
  logic [5:0] write_address;
  logic [1:0] write_memory;

  // SAMPLE PAIRS
  logic        odd_sample;
  logic [3:0]  frame_position;
  logic [11:0] older_sample;
  logic        pair_half;

  logic        accept;
  logic        pair_ready;

  assign accept     = run && sample_valid;
  assign pair_ready = accept && odd_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_sample     <= 1'b0;
      frame_position <= 4'd0;
      pair_half      <= 1'b0;
      write_address  <= 6'd0;
      write_memory   <= 2'd0;
      frame_done     <= 1'b0;
    end else if (!run) begin
      odd_sample     <= 1'b0;
      frame_position <= 4'd0;
      pair_half      <= 1'b0;
      write_address  <= 6'd0;
      write_memory   <= 2'd0;
      frame_done     <= 1'b0;
    end else begin
      frame_done <= accept && (frame_position == 4'd15);
      if (accept) begin
        odd_sample     <= !odd_sample;
        frame_position <= frame_position + 4'd1;
      end
      if (pair_ready) begin
        pair_half <= !pair_half;
        if (pair_half) begin
          write_memory <= (write_memory == 2'd2) ? 2'd0 : write_memory + 2'd1;
          if (write_memory == 2'd2) begin
            write_address <= write_address + 6'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !odd_sample) begin
      older_sample <= sample;
    end
  end

  // WRITE BUFFER
  logic        buffer_full;
  logic [31:0] buffer_data;
  logic [5:0]  buffer_address;
  logic [1:0]  buffer_memory;
  logic        buffer_half;
  logic [2:0]  memory_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else if (!run) begin
      buffer_full <= 1'b0;
    end else if (pair_ready) begin
      buffer_full <= 1'b1;
    end else if (|memory_write) begin
      buffer_full <= 1'b0;
    end
  end

  logic buffer_clock;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (pair_ready),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_data    <= {{4{sample[11]}}, sample, {4{older_sample[11]}}, older_sample};
    buffer_address <= write_address;
    buffer_memory  <= write_memory;
    buffer_half    <= pair_half;
  end

  // READ SEQUENCE
  // Between taps the lower word steps back 8 words, between groups it steps
  // forward 54 words, and from frame to frame the base moves 4 words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_address <= 6'd0;
      base_memory  <= 2'd2;
    end else if (!run) begin
      base_address <= 6'd0;
      base_memory  <= 2'd2;
    end else if (read_start) begin
      base_memory  <= (base_memory == 2'd2) ? 2'd0 : base_memory + 2'd1;
      base_address <= (base_memory == 2'd2) ? base_address + 6'd2 : base_address + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_address <= base_address;
      read_memory  <= base_memory;
    end else if (read_active && read_last_tap) begin
      read_address <= read_address + 6'd18;
    end else if (read_active) begin
      read_memory  <= (read_memory == 2'd2) ? 2'd0 : read_memory + 2'd1;
      read_address <= (read_memory == 2'd2) ? read_address - 6'd2 : read_address - 6'd3;
    end
  end

  // MEMORIES
  logic [1:0]  upper_memory;
  logic [5:0]  upper_address;
  logic [63:0] write_data;
  logic [63:0] bit_mask;
  logic [47:0] captured [3];

  assign upper_memory  = (read_memory == 2'd2) ? 2'd0 : read_memory + 2'd1;
  assign upper_address = (read_memory == 2'd2) ? read_address + 6'd1 : read_address;
  assign write_data    = {buffer_data, buffer_data};
  assign bit_mask      = buffer_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar j = 0; j < 3; j++) begin : g_memory
    logic        read_lower;
    logic        read_upper;
    logic        read;
    logic        enable;
    logic [5:0]  address;
    logic [63:0] read_data;
    logic [15:0] unused_sign;           // sign extension of the stored samples
    logic        read_done;
    logic        capture_clock;

    // The buffer only goes to a memory that neither read slot names, even
    // when the read is skipped because its samples lie before sample 0.
    assign read_lower      = read_active && (read_memory == 2'(j));
    assign read_upper      = read_active && (upper_memory == 2'(j));
    assign read            = (read_lower || read_upper) && !read_zero;
    assign memory_write[j] = buffer_full && (buffer_memory == 2'(j)) && !read_lower && !read_upper;
    assign enable          = read || memory_write[j];
    assign address         = memory_write[j] ? buffer_address : (read_lower ? read_address : upper_address);

    sram_sp_64x64 u_sram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (memory_write[j]),
      .read_enable  (read),
      .address      (address),
      .write_data   (write_data),
      .bit_mask     (bit_mask),
      .read_data    (read_data)
    );

    assign unused_sign = {read_data[63:60], read_data[47:44], read_data[31:28], read_data[15:12]};

    // The read data changes only after a read, so the capture register is
    // clocked only then.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= read;
      end
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (test_enable),
      .gated_clk   (capture_clock)
    );

    // Each memory's word is a register of its own, because sign-off's RTL
    // reader takes an array whose elements have different clocks for a
    // memory and cannot map it.
    logic [47:0] captured_word;

    always_ff @(posedge capture_clock) begin
      captured_word <= {read_data[59:48], read_data[43:32], read_data[27:16], read_data[11:0]};
    end

    assign captured[j] = captured_word;
  end

  // LANE SELECT
  logic [1:0]  lower_delayed [2];
  logic        zero_delayed [2];
  logic [47:0] lower_word;
  logic [47:0] upper_word;

  always_ff @(posedge clk) begin
    lower_delayed[0] <= read_memory;
    lower_delayed[1] <= lower_delayed[0];
    zero_delayed[0]  <= read_zero;
    zero_delayed[1]  <= zero_delayed[0];
  end

  always_comb begin
    case (lower_delayed[1])
      2'd0:    {upper_word, lower_word} = {captured[1], captured[0]};
      2'd1:    {upper_word, lower_word} = {captured[2], captured[1]};
      default: {upper_word, lower_word} = {captured[0], captured[2]};
    endcase
  end

  // Lane 0 takes the newest sample, slot 3 of the upper word. Each lane's
  // register has a gate of its own, so that each gated branch stays beside
  // its lane of the MAC array: one gate for all 96 registers spread them
  // over the array and set the top's latest clock sink (run 58).
  logic [95:0] lane_next;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_next[12*l +: 12]     = upper_word[12*(3-l) +: 12];
      lane_next[12*(l+4) +: 12] = lower_word[12*(3-l) +: 12];
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic lane_clock;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (test_enable),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_samples[12*l +: 12] <= zero_delayed[1] ? 12'd0 : lane_next[12*l +: 12];
    end
  end

endmodule
