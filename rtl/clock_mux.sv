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

  logic plc_buffered;
  logic tp_buffered;
  logic scan_buffered;
  logic plc_sync_clk;
  logic tp_sync_clk;
  logic select_held;
  logic plc_request;
  logic plc_synced;
  logic plc_enable;            // changes only while clk_plc is low
  logic tp_request;
  logic tp_synced;
  logic tp_enable;             // changes only while clk_tp is low
  logic mux_out;

  // SOURCE BUFFERS
  clk_inv_pair u_plc_buffer (
    .clk_in  (clk_plc),
    .clk_out (plc_buffered)
  );

  clk_inv_pair u_tp_buffer (
    .clk_in  (clk_tp),
    .clk_out (tp_buffered)
  );

  clk_inv_pair u_scan_buffer (
    .clk_in  (clk_scan),
    .clk_out (scan_buffered)
  );

  // TEST MUXES
  clk_mux2 u_plc_sync_clk (
    .clk_a   (clk_plc),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (plc_sync_clk)
  );

  clk_mux2 u_tp_sync_clk (
    .clk_a   (clk_tp),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (tp_sync_clk)
  );

  clk_mux2 u_ring_clk (
    .clk_a   (clk_ring),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_ring_int)
  );

  // PLC ENABLE
  // A core reset forces clk_plc, and only the clk_tp side is cleared
  // asynchronously. Neither enable register is reset, so a reset never cuts
  // a clock phase short.
  assign select_held = select & rst_n;
  assign plc_request = ~select_held & ~tp_enable;

  cdc_sync u_plc_sync (
    .clk      (plc_sync_clk),
    .rst_n    (1'b1),
    .async_in (plc_request),
    .sync_out (plc_synced)
  );

  always_ff @(negedge plc_sync_clk) begin
    plc_enable <= plc_synced;
  end

  // TP ENABLE
  assign tp_request = select_held & ~plc_enable;

  cdc_sync u_tp_sync (
    .clk      (tp_sync_clk),
    .rst_n    (rst_n),
    .async_in (tp_request),
    .sync_out (tp_synced)
  );

  always_ff @(negedge tp_sync_clk) begin
    tp_enable <= tp_synced;
  end

  // OUTPUT STAGE
  clk_gated_or u_output (
    .clk_a    (plc_buffered),
    .enable_a (plc_enable),
    .clk_b    (tp_buffered),
    .enable_b (tp_enable),
    .clk_out  (mux_out)
  );

  clk_mux2 u_scan_bypass (
    .clk_a   (mux_out),
    .clk_b   (scan_buffered),
    .select  (scan_mode),
    .clk_out (clk_core)
  );

  // ACTIVE SOURCE
  cdc_sync u_active_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (tp_enable),
    .sync_out (select_active)
  );

endmodule
