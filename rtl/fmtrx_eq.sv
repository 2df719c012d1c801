// Equalizer partition: four interleaved subchannels from input buffer to slicer.
module fmtrx_eq #(
  parameter int EQ_TAPS = 12
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [1:0]  eq_index,
  input  logic        round_start,
  input  logic [2:0]  tl_step,
  input  logic [9:0]  tl_mu,
  input  logic        sub_valid,
  input  logic [3:0]  sub_index,
  input  logic [15:0] sub_i,
  input  logic [15:0] sub_q,
  input  logic        cfg_band,
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_step_ff,
  input  logic [3:0]  cfg_step_fb,
  input  logic        cfg_clear,
  input  logic        cfg_clear_band,
  output logic        clear_busy,
  output logic        ted_valid,
  output logic [15:0] ted_sum,
  output logic        eq_sym_valid,
  output logic [3:0]  eq_sym_index,
  output logic [11:0] eq_sym_i,
  output logic [11:0] eq_sym_q,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Placeholder body until the datapath lands. Every output is driven low.
  assign clear_busy   = 1'b0;
  assign ted_valid    = 1'b0;
  assign ted_sum      = '0;
  assign eq_sym_valid = 1'b0;
  assign eq_sym_index = '0;
  assign eq_sym_i     = '0;
  assign eq_sym_q     = '0;
  assign scan_out     = '0;

endmodule
