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

  // scan bypass so that the tester controls every reset pin
  assign rst_out_n = scan_mode ? rst_in_n : held;

endmodule
