`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 16;
`endif
  localparam int MAX_LENGTH = 2048;
  localparam int MARGIN = 16;
  localparam int ONE_GAP = 8;         // zeros between the alternating fill and the walking one
  localparam int ONE_STAGGER = 3;     // each chain takes its one this many cycles after the previous chain
  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 16.0;

  // LENGTHS
  int expected [CHAINS];
  int longest;
  int fill;
  int cycles;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k]))
        $fatal(1, "no +length%0d", k);
      if (expected[k] < 1 || expected[k] > MAX_LENGTH)
        $fatal(1, "+length%0d=%0d is out of range", k, expected[k]);
      longest = expected[k] > longest ? expected[k] : longest;
    end
    fill = longest + MARGIN;
    cycles = fill + ONE_GAP + ONE_STAGGER * CHAINS + longest + MARGIN;
  end

  // STIMULUS
  function automatic logic stream(input int chain, input int cycle);
    if (cycle < fill)
      return logic'((cycle + chain) % 2);
    return logic'(cycle == fill + ONE_GAP + ONE_STAGGER * chain);
  endfunction

  // DESIGN
  logic              clk_scan = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef PARTITION
  fmtrx_eq dut (
    .clk_core       (clk_scan),
    .rst_n          (1'b1),
    .eq_index       (2'd0),
    .round_start    (1'b0),
    .tl_step        (3'd0),
    .tl_mu          (10'd0),
    .sub_valid      (1'b0),
    .sub_index      (4'd0),
    .sub_i          (16'd0),
    .sub_q          (16'd0),
    .cfg_band       (1'b0),
    .cfg_adapt      (1'b0),
    .cfg_step_ff    (4'd0),
    .cfg_step_fb    (4'd0),
    .cfg_clear      (1'b0),
    .cfg_clear_band (1'b0),
    .clear_busy     (),
    .ted_valid      (),
    .ted_sum        (),
    .eq_sym_valid   (),
    .eq_sym_index   (),
    .eq_sym_i       (),
    .eq_sym_q       (),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  // The PLL clocks and clk_ring stay low, so every register can only shift on clk_scan.
  fmtrx dut (
    .clk_plc         (1'b0),
    .clk_tp          (1'b0),
    .clk_scan        (clk_scan),
    .clk_ring        (1'b0),
    .rst_core_n      (1'b1),
    .rst_ring_n      (1'b1),
    .adc_sample      (12'd0),
    .adc_valid       (1'b0),
    .sym_valid       (),
    .sym_i           (),
    .sym_q           (),
    .sym_index       (),
    .sym_ready       (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_resp    (1'b0),
    .ring_in_write   (1'b0),
    .ring_in_node    (4'd0),
    .ring_in_addr    (10'd0),
    .ring_in_data    (16'd0),
    .ring_in_status  (2'd0),
    .ring_out_valid  (),
    .ring_out_resp   (),
    .ring_out_write  (),
    .ring_out_node   (),
    .ring_out_addr   (),
    .ring_out_data   (),
    .ring_out_status (),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // SHIFT
  // scan_in changes INPUT_DELAY after a rising edge and scan_out is strobed just before the next one, as a
  // tester does. Bit c enters on rising edge c + 1, so a chain of length L shows it after edge c + L.
  logic seen [CHAINS][];
  int   errors;

  initial begin
    #1;
    for (int k = 0; k < CHAINS; k++)
      seen[k] = new[cycles + 1];

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(INPUT_DELAY - 1.0);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = stream(k, cycle);
      #(PERIOD / 2.0 - INPUT_DELAY - 1.0);
      for (int k = 0; k < CHAINS; k++)
        seen[k][cycle] = scan_out[k];
      #1;
      clk_scan = 1'b1;
      #(PERIOD / 2.0);
      clk_scan = 1'b0;
      #1;
    end

    // CHECK
    // The walking one fixes the length. Every strobe from then on must carry exactly the stream, the
    // alternating fill included.
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int one_in;
      int one_out;
      int length;
      int wrong;
      int first_wrong;

      one_in = fill + ONE_GAP + ONE_STAGGER * k;
      one_out = -1;
      for (int cycle = cycles; cycle > one_in; cycle--)
        if (seen[k][cycle] === 1'b1 && one_out < 0)
          one_out = cycle;
      length = one_out < 0 ? -1 : one_out - one_in;

      wrong = 0;
      first_wrong = -1;
      if (length > 0) begin
        for (int cycle = length; cycle <= cycles; cycle++) begin
          if (seen[k][cycle] !== stream(k, cycle - length)) begin
            wrong++;
            if (first_wrong < 0)
              first_wrong = cycle;
          end
        end
      end

      if (length < 0) begin
        $display("CHAIN %0d length none expected %0d FAIL (the walking one never came out)", k, expected[k]);
        errors++;
      end else if (wrong) begin
        $display("CHAIN %0d length %0d expected %0d FAIL (%0d strobes wrong, the first after edge %0d, seen %b)",
                 k, length, expected[k], wrong, first_wrong, seen[k][first_wrong]);
        errors++;
      end else if (length != expected[k]) begin
        $display("CHAIN %0d length %0d expected %0d FAIL (length)", k, length, expected[k]);
        errors++;
      end else begin
        $display("CHAIN %0d length %0d expected %0d PASS", k, length, expected[k]);
      end
    end

    if (errors) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
