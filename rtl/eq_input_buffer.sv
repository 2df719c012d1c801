// Input sample buffer, twelve entries for each of the four subchannels.
module eq_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [1:0]  write_slot,
  input  logic [31:0] write_data,   // {i, q}
  input  logic [1:0]  read_slot,
  input  logic [3:0]  read_entry,
  output logic [31:0] read_data
);

  localparam int DEPTH = 12;

  logic [31:0] entries [4][DEPTH];
  logic [3:0]  write_pointer [4];

  // WRITE COUNTS MODULO DEPTH
  logic pointer_clock;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (write_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!rst_n) begin
        write_pointer[slot] <= '0;
      end else if (write_valid && write_slot == 2'(slot)) begin
        write_pointer[slot] <= (write_pointer[slot] == 4'(DEPTH - 1)) ? 4'd0 : write_pointer[slot] + 4'd1;
      end
    end
  end

  // STORAGE
  // Each entry has its own clock gate instead of a hold multiplexer on every bit.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        load;
      logic        entry_clock;
      logic [31:0] stored;

      assign load = write_valid && (write_slot == 2'(slot)) && (write_pointer[slot] == 4'(entry));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= write_data;
      end

      assign entries[slot][entry] = stored;
    end
  end

  // READ PORT
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_entry == 4'(entry)) begin
        read_data = entries[read_slot][entry];
      end
    end
  end

endmodule
