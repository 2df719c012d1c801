// ADC input registers at the west edge.
module top_adc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_valid,
  input  logic [11:0] adc_sample,
  input  logic        enable,         // low during the band-switch window
  output logic        sample_valid,
  output logic [11:0] sample
);

  logic valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sample  <= '0;
    end else begin
      valid_q <= adc_valid;
      sample  <= adc_sample;
    end
  end

  assign sample_valid = valid_q & enable;

endmodule
