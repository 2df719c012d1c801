`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real PLC_PERIOD = 7.5;
  localparam real TP_PERIOD = 14.153;
  localparam real RING_PERIOD = 50.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real POWER_UP_RESET = 200.0;   // clocks running, both resets low
  localparam int  RUN_CYCLES = 400;         // clk_core cycles after the core reset, past the partition's tap clear

  // CLOCKS
  logic clk_plc = 1'b0;
  logic clk_tp = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  real  plc_offset;
  real  tp_offset;
  real  ring_offset;

  initial begin
    plc_offset = 0.1 + ($urandom % 7000) / 1000.0;
    tp_offset = 0.1 + ($urandom % 14000) / 1000.0;
    ring_offset = 0.1 + ($urandom % 49000) / 1000.0;
    $display("clock offsets %.3f %.3f %.3f ns", plc_offset, tp_offset, ring_offset);
    fork
      begin #(plc_offset); forever #(PLC_PERIOD / 2.0) clk_plc = !clk_plc; end
      begin #(tp_offset); forever #(TP_PERIOD / 2.0) clk_tp = !clk_tp; end
      begin #(ring_offset); forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring; end
      forever #(SCAN_PERIOD / 2.0) clk_scan = !clk_scan;
    join
  end

  int errors;
  int checks;
  string unknown [$];

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %t %s", $realtime, text);
  endfunction

  // A port that is X once is listed once.
  function automatic void note_unknown(input string port);
    foreach (unknown[index])
      if (unknown[index] == port)
        return;
    unknown.push_back(port);
  endfunction

`ifdef PARTITION
  // DESIGN
  logic        rst_n;
  logic        clear_busy;
  logic        ted_valid;
  logic [15:0] ted_sum;
  logic        eq_sym_valid;
  logic [3:0]  eq_sym_index;
  logic [11:0] eq_sym_i;
  logic [11:0] eq_sym_q;
  logic [3:0]  scan_out;

  // Inputs stay quiet and known: no round starts, no samples, no clear.
  fmtrx_eq dut (
    .clk_core       (clk_plc),
    .rst_n          (rst_n),
    .eq_index       (2'd1),
    .round_start    (1'b0),
    .tl_step        (3'd0),
    .tl_mu          (10'd0),
    .sub_valid      (1'b0),
    .sub_index      (4'd0),
    .sub_i          (16'd0),
    .sub_q          (16'd0),
    .cfg_band       (1'b0),
    .cfg_adapt      (1'b0),
    .cfg_step_ff    (4'd8),
    .cfg_step_fb    (4'd8),
    .cfg_clear      (1'b0),
    .cfg_clear_band (1'b0),
    .clear_busy     (clear_busy),
    .ted_valid      (ted_valid),
    .ted_sum        (ted_sum),
    .eq_sym_valid   (eq_sym_valid),
    .eq_sym_index   (eq_sym_index),
    .eq_sym_i       (eq_sym_i),
    .eq_sym_q       (eq_sym_q),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // CHECK
  // Control outputs must be known on every cycle once the synchronous reset has reached them, and the
  // data outputs are listed where they are not.
  bit checking;

  always @(negedge clk_plc) begin
    if (checking) begin
      checks++;
      if ($isunknown(clear_busy)) error("clear_busy is X");
      if ($isunknown(ted_valid)) error("ted_valid is X");
      if ($isunknown(eq_sym_valid)) error("eq_sym_valid is X");
      if (rst_n && $isunknown(ted_sum)) note_unknown("ted_sum");
      if (rst_n && $isunknown(eq_sym_index)) note_unknown("eq_sym_index");
      if (rst_n && $isunknown(eq_sym_i)) note_unknown("eq_sym_i");
      if (rst_n && $isunknown(eq_sym_q)) note_unknown("eq_sym_q");
    end
  end

  initial begin
    rst_n = 1'b0;
    #(POWER_UP_RESET);

    // held in reset
    @(negedge clk_plc);
    checking = 1'b1;
    if (clear_busy !== 1'b1) error($sformatf("clear_busy is %b in reset, not 1", clear_busy));
    if (ted_valid !== 1'b0) error($sformatf("ted_valid is %b in reset, not 0", ted_valid));
    if (eq_sym_valid !== 1'b0) error($sformatf("eq_sym_valid is %b in reset, not 0", eq_sym_valid));
    rst_n = 1'b1;

    repeat (RUN_CYCLES) @(negedge clk_plc);
    if (clear_busy !== 1'b0) error($sformatf("clear_busy is %b %0d cycles after reset, not 0", clear_busy, RUN_CYCLES));
    finish();
  end

`else
  // DESIGN
  logic        rst_core_n;
  logic        rst_ring_n;
  logic        adc_valid;
  logic [11:0] adc_sample;
  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [3:0]  sym_index;
  logic        sym_ready;
  logic        ring_out_valid;
  logic        ring_out_resp;
  logic        ring_out_write;
  logic [3:0]  ring_out_node;
  logic [9:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic [1:0]  ring_out_status;
  logic [15:0] scan_out;

  // The ring stays empty and fb_run is 0, so ADC pulses with random data must be ignored.
  fmtrx dut (
    .clk_plc         (clk_plc),
    .clk_tp          (clk_tp),
    .clk_scan        (clk_scan),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .adc_sample      (adc_sample),
    .adc_valid       (adc_valid),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_index       (sym_index),
    .sym_ready       (sym_ready),
    .ring_in_valid   (1'b0),
    .ring_in_resp    (1'b0),
    .ring_in_write   (1'b0),
    .ring_in_node    (4'd0),
    .ring_in_addr    (10'd0),
    .ring_in_data    (16'd0),
    .ring_in_status  (2'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_resp   (ring_out_resp),
    .ring_out_write  (ring_out_write),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_status (ring_out_status),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  initial begin
    adc_valid = 1'b0;
    adc_sample = '0;
    sym_ready = 1'b0;
  end

  always @(negedge clk_plc) begin
    adc_valid <= !adc_valid;
    adc_sample <= 12'($urandom);
    sym_ready <= 1'($urandom);
  end

  // CHECK
  // Every output but scan_out must be known at every falling edge of its clock once checking starts.
  // In a reset the specification also gives the value.
  bit core_checking;
  bit ring_checking;
  bit core_in_reset;
  bit ring_in_reset;

  always @(negedge clk_plc) begin
    if (core_checking) begin
      checks++;
      if ($isunknown(sym_valid)) error("sym_valid is X");
      if ($isunknown({sym_index, sym_i, sym_q})) error($sformatf("sym_index/i/q are %h %h %h", sym_index, sym_i, sym_q));
      if (core_in_reset && {sym_valid, sym_index, sym_i, sym_q} !== '0)
        error($sformatf("sym_* are %b %h %h %h in a core reset, not 0", sym_valid, sym_index, sym_i, sym_q));
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      checks++;
      if ($isunknown({ring_out_valid, ring_out_resp}))
        error($sformatf("ring_out_valid/resp are %b %b", ring_out_valid, ring_out_resp));
      if ($isunknown({ring_out_write, ring_out_node, ring_out_addr, ring_out_data, ring_out_status}))
        error("a ring_out data field is X");
      if (ring_in_reset && {ring_out_valid, ring_out_resp, ring_out_write, ring_out_node, ring_out_addr,
                            ring_out_data, ring_out_status} !== '0)
        error("ring_out_* is not 0 in a ring reset");
      if (!ring_in_reset && ring_out_valid)
        error("a slot leaves on an empty ring");
    end
  end

  // RESETS
  // Both resets start low with the clocks running. The ring reset is released first and the core reset
  // three ring cycles later, and each ends on the second rising edge of its clock.
  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    #(POWER_UP_RESET);
    @(negedge clk_plc);
    core_checking = 1'b1;
    @(negedge clk_ring);
    ring_checking = 1'b1;

    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    #1 ring_in_reset = 1'b0;
    @(negedge clk_ring);
    @(negedge clk_ring);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_plc);
    #1 core_in_reset = 1'b0;

    repeat (RUN_CYCLES) @(negedge clk_plc);
    finish();
  end
`endif

  task automatic finish();
    string listed;
    listed = unknown.size() ? "" : "none";
    foreach (unknown[index])
      listed = {listed, index ? " " : "", unknown[index]};
    $display("RESULT checks %0d errors %0d, data outputs seen X after reset: %s", checks, errors, listed);
    if (errors || !checks) begin
      $display("RESET XCHECK FAIL");
      $error("reset check failed");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  endtask

endmodule
