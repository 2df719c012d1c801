`timescale 1ns / 1ps

module band_switch_tb;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_GUARD = 10'h003;
  localparam logic [9:0] REG_FREEZE = 10'h004;
  localparam logic [15:0] CTRL_RUN = 16'h0002;
  localparam logic [15:0] STATUS_SELECT = 16'h0001;
  localparam logic [15:0] STATUS_CLEARING = 16'h0004;

  localparam real PLC_PERIOD = 7.5;
  localparam real TP_PERIOD = 14.153;
  localparam real RING_PERIOD = 50.0;
  localparam real POWER_UP_RESET = 200.0;
  localparam real PHASE_LIMIT = 3.75;
  localparam int  GUARD = 64;                // short window, so that many switches fit in the run
  localparam int  FREEZE = 1;

  int switches = 200;
  int lead_ns = 20000;                       // traffic before the first switch
  int gap_ns = 1500;                         // longest random wait between switches

  // CLOCKS
  // Each clock starts at a random offset. The waits between switches are drawn in picoseconds, so the
  // band write meets both PLL clocks at a random phase.
  logic clk_plc = 1'b0;
  logic clk_tp = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    real plc_offset;
    real tp_offset;
    real ring_offset;
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("lead_ns=%d", lead_ns));
    void'($value$plusargs("gap_ns=%d", gap_ns));
    plc_offset = 0.1 + ($urandom % 7400) / 1000.0;
    tp_offset = 0.1 + ($urandom % 14000) / 1000.0;
    ring_offset = 0.1 + ($urandom % 49000) / 1000.0;
    $display("clock offsets %.3f %.3f %.3f ns", plc_offset, tp_offset, ring_offset);
    fork
      begin #(plc_offset); forever #(PLC_PERIOD / 2.0) clk_plc = !clk_plc; end
      begin #(tp_offset); forever #(TP_PERIOD / 2.0) clk_tp = !clk_tp; end
      begin #(ring_offset); forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring; end
    join
  end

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
  logic        ring_in_valid;
  logic        ring_in_resp;
  logic        ring_in_write;
  logic [3:0]  ring_in_node;
  logic [9:0]  ring_in_addr;
  logic [15:0] ring_in_data;
  logic [1:0]  ring_in_status;
  logic        ring_out_valid;
  logic        ring_out_resp;
  logic        ring_out_write;
  logic [3:0]  ring_out_node;
  logic [9:0]  ring_out_addr;
  logic [15:0] ring_out_data;
  logic [1:0]  ring_out_status;
  logic [15:0] scan_out;

  fmtrx dut (
    .clk_plc         (clk_plc),
    .clk_tp          (clk_tp),
    .clk_scan        (1'b0),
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
    .ring_in_valid   (ring_in_valid),
    .ring_in_resp    (ring_in_resp),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_status  (ring_in_status),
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

  // MUX OUTPUT
  // The last stage of the clock mux drives clk_core. The script names its output pin, which is the same
  // cell in the RTL and in the netlist.
  wire clk_core = `CLOCK_MUX_OUTPUT;

  int   errors;
  real  last_edge;
  real  shortest_high = 1.0e9;
  real  shortest_low = 1.0e9;
  real  longest_low;
  real  shortest_high_at;
  real  shortest_low_at;
  int   short_phases;
  int   edges;
  bit   measuring;

  function automatic void error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %.3f ns: %s", $realtime, text);
  endfunction

  always @(clk_core) begin
    if (measuring) begin
      real width;
      width = $realtime - last_edge;
      if ($isunknown(clk_core)) begin
        error("clk_core is X");
      end else if (clk_core === 1'b0) begin
        if (width < shortest_high) begin
          shortest_high = width;
          shortest_high_at = $realtime;
        end
      end else begin
        if (width < shortest_low) begin
          shortest_low = width;
          shortest_low_at = $realtime;
        end
        if (width > longest_low)
          longest_low = width;
      end
      if (width < PHASE_LIMIT - 0.0005) begin
        short_phases++;
        error($sformatf("%s phase of %.3f ns at clk_core", clk_core ? "low" : "high", width));
      end
      edges++;
    end
    last_edge = $realtime;
  end

  // TRAFFIC
  // The front end offers a sample on every other edge of the clock that drives clk_core, and the demapper
  // takes symbols at random. Both act at the falling edge, away from the design's rising edge.
  int   symbols;
  int   symbols_unknown;
  int   order_breaks;
  logic [3:0] last_index;
  bit   have_last;

  initial begin
    adc_valid = 1'b0;
    adc_sample = '0;
    sym_ready = 1'b0;
  end

  always @(negedge clk_core) begin
    adc_valid <= rst_core_n === 1'b1 && adc_valid === 1'b0;
    adc_sample <= 12'($urandom);
    sym_ready <= ($urandom % 10) < 8;
  end

  // A transfer is a rising edge with sym_valid and sym_ready high. Within a stream the subchannels follow
  // each other, so a lost or repeated symbol breaks the order. A switch flushes the stream.
  always @(posedge clk_core) begin
    if (measuring && rst_core_n) begin
      if ($isunknown(sym_valid)) error("sym_valid is X");
      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        symbols++;
        if ($isunknown({sym_index, sym_i, sym_q})) symbols_unknown++;
        if (have_last && sym_index !== last_index + 4'd1) order_breaks++;
        last_index = sym_index;
        have_last = 1'b1;
      end
    end
  end

  // RING
  task automatic ring_idle();
    ring_in_valid = 1'b0;
    ring_in_resp = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    ring_in_status = '0;
  endtask

  task automatic ring_access(input bit write, input logic [9:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] read_data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_resp = 1'b0;
    ring_in_write = write;
    ring_in_node = 4'h3;
    ring_in_addr = address;
    ring_in_data = data;
    @(negedge clk_ring);
    ring_idle();
    for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
      if (ring_out_valid === 1'b1 && ring_out_resp === 1'b1 && ring_out_node === 4'h3 && ring_out_addr === address) begin
        status = ring_out_status;
        read_data = ring_out_data;
        return;
      end
      @(negedge clk_ring);
    end
    error($sformatf("no answer to the access of 0x%03h", address));
    status = 2'bxx;
    read_data = 'x;
  endtask

  task automatic write_register(input logic [9:0] address, input logic [15:0] data);
    logic [1:0] status;
    logic [15:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (status !== 2'd0) error($sformatf("write of 0x%03h answered with status %b", address, status));
  endtask

  task automatic read_register(input logic [9:0] address, output logic [15:0] data);
    logic [1:0] status;
    ring_access(1'b0, address, 16'd0, status, data);
    if (status !== 2'd0) error($sformatf("read of 0x%03h answered with status %b", address, status));
  endtask

  // SEQUENCE
  int   rejected;
  int   plc_switches;
  int   tp_switches;
  int   streams;

  initial begin
    logic [1:0]  status;
    logic [15:0] value;
    bit          band;

    ring_idle();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(POWER_UP_RESET);
    measuring = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);
    rst_core_n = 1'b1;

    // core side ready and the taps cleared
    do begin
      ring_access(1'b0, REG_ID, 16'd0, status, value);
    end while (status !== 2'd0);
    do begin
      read_register(REG_STATUS, value);
    end while (value & STATUS_CLEARING);

    write_register(REG_GUARD, 16'(GUARD));
    write_register(REG_FREEZE, 16'(FREEZE));
    write_register(REG_CTRL, CTRL_RUN);

    #(lead_ns);
    $display("symbols %0d before the first switch", symbols);
    band = 1'b0;
    for (int switch_count = 0; switch_count < switches; switch_count++) begin
      #(($urandom % (gap_ns * 1000)) / 1000.0);
      band = !band;
      ring_access(1'b1, REG_CTRL, CTRL_RUN | 16'(band), status, value);
      if (status === 2'd1) begin
        // the previous window still lasts
        rejected++;
        band = !band;
        switch_count--;
        continue;
      end
      if (status !== 2'd0) error($sformatf("band write answered with status %b", status));
      have_last = 1'b0;
      streams++;
      if (band) tp_switches++; else plc_switches++;

      do begin
        read_register(REG_STATUS, value);
      end while ((value & STATUS_SELECT) != 16'(band) && errors < 20);
    end

    // last window
    repeat (4) @(negedge clk_ring);
    measuring = 1'b0;

    $display("FIGURE switches %0d (%0d to clk_tp, %0d to clk_plc), %0d band writes rejected in a window",
             plc_switches + tp_switches, tp_switches, plc_switches, rejected);
    $display("FIGURE clk_core edges %0d, shortest high %.3f ns at %.3f ns, shortest low %.3f ns at %.3f ns, longest low %.3f ns",
             edges, shortest_high, shortest_high_at, shortest_low, shortest_low_at, longest_low);
    $display("FIGURE symbols %0d in %0d streams, %0d with an unknown value, %0d breaks of the subchannel order",
             symbols, streams + 1, symbols_unknown, order_breaks);
    if (short_phases) error($sformatf("%0d phases shorter than %.2f ns", short_phases, PHASE_LIMIT));
    if (order_breaks) error($sformatf("%0d breaks of the subchannel order", order_breaks));
    if (!symbols) error("no symbol was transferred");
    if (errors) begin
      $display("BAND SWITCH FAIL: %0d errors", errors);
      $error("band switch failed");
    end else begin
      $display("BAND SWITCH PASS");
    end
    $finish;
  end

endmodule
