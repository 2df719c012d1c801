`timescale 1ns / 10fs

module tb_clock_mux;

  localparam real PLC_HALF  = 3.75;
  localparam real TP_HALF   = 7.0765;
  localparam real RING_HALF = 25.0;
  localparam real SCAN_HALF = 20.0;
  localparam real MIN_PHASE = 3.75;
  localparam int  SWITCHES  = 400;

  logic clk_plc  = 1'b0;
  logic clk_tp   = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_n    = 1'b0;
  logic select   = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_core;
  logic clk_ring_int;
  logic select_active;

  int  errors;
  int  switches;
  int  resets;
  real last_edge;
  real shortest_high = 1.0e9;
  real shortest_low  = 1.0e9;
  real longest_low;
  bit  measuring;

  clock_mux u_dut (
    .clk_plc       (clk_plc),
    .clk_tp        (clk_tp),
    .clk_scan      (clk_scan),
    .clk_ring      (clk_ring),
    .rst_n         (rst_n),
    .select        (select),
    .scan_mode     (scan_mode),
    .clk_core      (clk_core),
    .clk_ring_int  (clk_ring_int),
    .select_active (select_active)
  );

  // CLOCKS AT RANDOM PHASE
  initial begin
    #($urandom_range(0, 7499) * 0.001);
    forever #(PLC_HALF) clk_plc = ~clk_plc;
  end

  initial begin
    #($urandom_range(0, 14152) * 0.001);
    forever #(TP_HALF) clk_tp = ~clk_tp;
  end

  initial begin
    #($urandom_range(0, 49999) * 0.001);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  initial begin
    #($urandom_range(0, 39999) * 0.001);
    forever #(SCAN_HALF) clk_scan = ~clk_scan;
  end

  // PHASE CHECK
  always @(clk_core) begin
    real now;
    real width;

    now = $realtime;
    if ($isunknown(clk_core) && measuring) begin
      errors++;
      $display("ERROR %0t clk_core unknown", $realtime);
    end
    if (measuring && last_edge > 0.0) begin
      width = now - last_edge;
      if (clk_core == 1'b0) begin
        if (width < shortest_high) shortest_high = width;
      end else begin
        if (width < shortest_low) shortest_low = width;
        if (width > longest_low) longest_low = width;
      end
      if (width < MIN_PHASE - 1.0e-6) begin
        errors++;
        $display("ERROR %0t %s phase of %0.4f ns", $realtime, clk_core ? "low" : "high", width);
      end
    end
    last_edge = now;
  end

  // SELECT FROM A CLK_CORE REGISTER
  // As the sequencer does, the select moves only after select_active has
  // followed the previous move.
  task automatic switch_once();
    int wait_cycles;

    wait_cycles = $urandom_range(1, 40);
    repeat (wait_cycles) @(posedge clk_core);
    if (rst_n) begin
      select <= ~select;
      switches++;
    end
    while (select_active !== select) @(posedge clk_core);
  endtask

  // Core reset at a random point, which forces clk_plc.
  task automatic reset_once();
    #($urandom_range(0, 30000) * 0.001);
    rst_n = 1'b0;
    select = 1'b0;
    resets++;
    #($urandom_range(1, 60000) * 0.001);
    rst_n = 1'b1;
    while (select_active !== 1'b0) @(posedge clk_core);
    repeat (3) @(posedge clk_core);
  endtask

  initial begin
    int scan_edges;

    // the enables settle during the power-up reset, with the clocks running
    #200.0;
    if ($isunknown({u_dut.plc_enable, u_dut.tp_enable, clk_core, select_active})) begin
      errors++;
      $display("ERROR %0t mux still unknown at the end of the power-up reset", $realtime);
    end
    rst_n = 1'b1;
    repeat (10) @(posedge clk_core);
    measuring = 1'b1;

    for (int k = 0; k < SWITCHES; k++) begin
      if (k % 10 == 9) begin
        fork
          switch_once();
          reset_once();
        join
      end else begin
        switch_once();
      end
    end

    // scan bypass and ring test mux
    measuring = 1'b0;
    scan_mode = 1'b1;
    #1.0;
    scan_edges = 0;
    repeat (20) begin
      @(clk_scan);
      #0.5;
      if (clk_core !== clk_scan || clk_ring_int !== clk_scan) begin
        errors++;
        $display("ERROR %0t clk_core or clk_ring_int does not follow clk_scan in scan mode", $realtime);
      end
      scan_edges++;
    end
    scan_mode = 1'b0;
    repeat (20) begin
      @(clk_ring);
      #0.5;
      if (clk_ring_int !== clk_ring) begin
        errors++;
        $display("ERROR %0t clk_ring_int does not follow clk_ring", $realtime);
      end
    end

    $display("clock_mux: %0d switches, %0d core resets, shortest high %0.4f ns, shortest low %0.4f ns, longest low %0.2f ns",
             switches, resets, shortest_high, shortest_low, longest_low);
    if (errors == 0 && switches >= 200) begin
      $display("PASS tb_clock_mux");
    end else begin
      $display("FAIL tb_clock_mux (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_clock_mux (time limit, select %b, select_active %b, rst_n %b, enables %b %b)",
             select, select_active, rst_n, u_dut.plc_enable, u_dut.tp_enable);
    $finish;
  end

endmodule
