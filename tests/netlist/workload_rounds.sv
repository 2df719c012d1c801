`timescale 1ns / 1ps

// Prints the time at which the workload feed sends the first sample of each round of 32 samples.
module workload_rounds;

  int round = 0;

  always @(negedge fmtrx_tb.core_clk) begin
    if (fmtrx_tb.adc_next > 32 * round) begin
      $display("ROUND %0d %0.3f", round, $realtime);
      round++;
    end
  end

endmodule
