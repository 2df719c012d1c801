// Prototype taps in two single-port memories, eight taps a cycle to the MAC array.
module fb_tap_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         run,
  input  logic         read_enable,
  input  logic         read_zero,     // the samples of this read lie before sample 0
  input  logic [5:0]   read_address,  // {band, group, tap index}
  input  logic         proto_req,
  input  logic         proto_write,
  input  logic [8:0]   proto_addr,
  input  logic [15:0]  proto_wdata,
  output logic         proto_done,
  output logic [15:0]  proto_rdata,
  output logic [127:0] lane_taps      // lane l in bits 16l+15:16l, two cycles after the read
);

  // PROTOTYPE ACCESS
  // h[n] sits in memory n[2], slot n[1:0], word {band, n[4:3], n[7:5]}.
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_tap;
  logic [15:0] access_data;
  logic        access_served;
  logic [1:0]  answer_pending;
  logic [1:0]  read_pending;
  logic [2:0]  slot_pending [2];
  logic [5:0]  access_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= proto_req;
    end
  end

  logic access_clock;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (proto_req || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= proto_write;
    access_tap   <= proto_addr;
    access_data  <= proto_wdata;
  end

  // A request while the unit runs is answered without touching the memory,
  // because the MAC reads leave no fixed free cycle for it.
  assign access_served = access_valid && !run && !read_enable;
  assign access_word   = {access_tap[8], access_tap[4:3], access_tap[7:5]};

  // MEMORIES
  // A MAC read whose samples lie before sample 0 is skipped, because its
  // products are 0 whatever the taps. The capture register of each memory
  // is clocked only after a read of it, when its data can change.
  logic [127:0] read_data;
  logic [63:0]  tap_capture [2];
  logic         lane_read;

  assign lane_read = read_enable && !read_zero;

  for (genvar j = 0; j < 2; j++) begin : g_memory
    logic        proto_access;
    logic        write_enable;
    logic        read;
    logic [63:0] bit_mask;
    logic        read_done;
    logic        capture_clock;

    assign proto_access = access_served && (access_tap[2] == 1'(j));
    assign write_enable = proto_access && access_write;
    assign read         = lane_read || (proto_access && !access_write);
    assign bit_mask     = {48'd0, 16'hffff} << (16 * access_tap[1:0]);

    sram_sp_64x64 u_sram (
      .clk          (clk),
      .enable       (lane_read || proto_access),
      .write_enable (write_enable),
      .read_enable  (read),
      .address      (read_enable ? read_address : access_word),
      .write_data   ({4{access_data}}),
      .bit_mask     (bit_mask),
      .read_data    (read_data[64*j +: 64])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= read;
      end
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (capture_clock)
    );

    // A register of its own for each memory, as in the sample store.
    logic [63:0] capture_word;

    always_ff @(posedge capture_clock) begin
      capture_word <= read_data[64*j +: 64];
    end

    assign tap_capture[j] = capture_word;
  end

  assign lane_taps = {tap_capture[1], tap_capture[0]};

  // ANSWER
  // Every request is answered three cycles after it is taken, read data
  // straight from the tap capture register.
  logic answer_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= 2'd0;
      read_pending   <= 2'd0;
      proto_done     <= 1'b0;
    end else begin
      answer_pending <= {answer_pending[0], access_valid};
      read_pending   <= {read_pending[0], access_served && !access_write};
      proto_done     <= answer_pending[1];
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_pending[1] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock or negedge rst_n) begin
    if (!rst_n) begin
      proto_rdata <= 16'd0;
    end else begin
      proto_rdata <= read_pending[1] ? lane_taps[16 * slot_pending[1] +: 16] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    slot_pending[0] <= access_tap[2:0];
    slot_pending[1] <= slot_pending[0];
  end

endmodule
