// Glitch-free clock mux of the two PLL outputs with scan bypass and test muxes.
module clock_mux (
  input  logic clk_plc,
  input  logic clk_tp,
  input  logic clk_scan,
  input  logic clk_ring,
  input  logic rst_n,          // raw rst_core_n pin
  input  logic select,         // 0 clk_plc, 1 clk_tp
  input  logic scan_mode,
  output logic clk_core,
  output logic clk_ring_int,
  output logic select_active   // source driving clk_core, in clk_core
);

endmodule
