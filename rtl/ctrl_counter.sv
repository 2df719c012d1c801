// Saturating 16-bit event counter.
module ctrl_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic count_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (event_pulse && count != 16'hFFFF || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
