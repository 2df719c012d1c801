// Registered copy of the core reset for one region: asserts at once, releases on the next clock edge.
module reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held <= 1'b0;
    end else begin
      held <= 1'b1;
    end
  end

  // SCAN BYPASS
  // The mux is a placed cell rather than inferred logic. Synthesis would
  // otherwise fold it into the bypass upstream and feed every copy from the
  // rst_core_n pin, one net across the die.
  sg13g2_mux2_2 u_bypass (
    .X  (rst_out_n),
    .A0 (held),
    .A1 (rst_in_n),
    .S  (scan_mode)
  );

endmodule
