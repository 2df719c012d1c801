`timescale 1ns / 1ps

module fmtrx_tb;

  // REGISTER MAP
  localparam logic [9:0] REG_ID          = 10'h000;
  localparam logic [9:0] REG_CTRL        = 10'h001;
  localparam logic [9:0] REG_STATUS      = 10'h002;
  localparam logic [9:0] REG_GUARD       = 10'h003;
  localparam logic [9:0] REG_FREEZE      = 10'h004;
  localparam logic [9:0] REG_STEP_FF     = 10'h005;
  localparam logic [9:0] REG_STEP_FB     = 10'h006;
  localparam logic [9:0] REG_LOOP_KP     = 10'h007;
  localparam logic [9:0] REG_LOOP_KI     = 10'h008;
  localparam logic [9:0] REG_TAP_CLEAR   = 10'h009;
  localparam logic [9:0] REG_FIFO_DROPS  = 10'h00A;
  localparam logic [9:0] REG_SLIP_DROPS  = 10'h00B;
  localparam logic [9:0] REG_IDLE_ROUNDS = 10'h00C;
  localparam logic [9:0] REG_PROTO_ADDR  = 10'h010;
  localparam logic [9:0] REG_PROTO_DATA  = 10'h011;

  localparam logic [15:0] ID_VALUE = 16'h4D58;

  localparam logic [1:0] RING_OK       = 2'd0;
  localparam logic [1:0] RING_REJECTED = 2'd1;
  localparam logic [1:0] RING_IN_RESET = 2'd2;
  localparam logic [1:0] RING_TIMEOUT  = 2'd3;

  localparam logic [15:0] CTRL_BAND  = 16'h0001;
  localparam logic [15:0] CTRL_RUN   = 16'h0002;
  localparam logic [15:0] CTRL_ADAPT = 16'h0004;

  localparam logic [15:0] STATUS_SELECT    = 16'h0001;
  localparam logic [15:0] STATUS_SWITCHING = 16'h0002;
  localparam logic [15:0] STATUS_CLEARING  = 16'h0004;
  localparam logic [15:0] STATUS_RUNNING   = 16'h0008;

  localparam int ADC_DEPTH    = 1 << 20;
  localparam int MAX_REGS     = 64;
  localparam int MAX_EVENTS   = 16;
  localparam int DRAIN_CYCLES = 2000;   // from the last sample to its last symbol, with margin

  // CLOCKS
  real plc_period  = 7.5;
  real tp_period   = 14.153;
  real ring_period = 50.0;
  real scan_period = 40.0;

  logic clk_plc  = 1'b0;
  logic clk_tp   = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  bit   plc_stopped = '0;
  bit   plc_any_phase = '0;

  // A stopped clk_plc normally rises again on its old half-period grid. With
  // plc_any_phase set it stays low for half a period after plc_stopped
  // clears and then runs from there, so a test can place the restart freely.
  initial begin
    void'($value$plusargs("period_ns=%f", plc_period));
    #0.9;
    forever begin
      if (plc_any_phase && plc_stopped && !clk_plc)
        wait (!plc_stopped);
      #(plc_period / 2.0);
      if (!plc_stopped || clk_plc)
        clk_plc = !clk_plc;
    end
  end

  initial begin
    #2.3;
    forever #(tp_period / 2.0) clk_tp = !clk_tp;
  end

  initial begin
    #5.1;
    forever #(ring_period / 2.0) clk_ring = !clk_ring;
  end

  initial begin
    #1.7;
    forever #(scan_period / 2.0) clk_scan = !clk_scan;
  end

  // The bench follows the band that it has programmed. It changes source only
  // while no symbol can move and no sample is offered. In scan mode clk_scan
  // drives the core and the ring node, so the bench follows it on both sides.
  bit   core_band = '0;
  logic core_clk;
  logic ring_clk;
  logic scan_mode = 1'b0;

  assign core_clk = scan_mode ? clk_scan : core_band ? clk_tp : clk_plc;
  assign ring_clk = scan_mode ? clk_scan : clk_ring;

  // DESIGN
  logic        rst_core_n = 1'b1;   // falls at time 0, so every asynchronous reset sees an edge
  logic        rst_ring_n = 1'b1;
  logic [11:0] adc_sample;
  logic        adc_valid;
  logic        sym_valid;
  logic [3:0]  sym_index;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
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
  logic        scan_en = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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
    .sym_index       (sym_index),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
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
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ring_master u_ring (
    .clk        (ring_clk),
    .in_valid   (ring_in_valid),
    .in_resp    (ring_in_resp),
    .in_write   (ring_in_write),
    .in_node    (ring_in_node),
    .in_addr    (ring_in_addr),
    .in_data    (ring_in_data),
    .in_status  (ring_in_status),
    .out_valid  (ring_out_valid),
    .out_resp   (ring_out_resp),
    .out_write  (ring_out_write),
    .out_node   (ring_out_node),
    .out_addr   (ring_out_addr),
    .out_data   (ring_out_data),
    .out_status (ring_out_status)
  );

  symbol_sink u_sink (
    .clk       (core_clk),
    .sym_valid (sym_valid),
    .sym_index (sym_index),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .sym_ready (sym_ready)
  );

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(negedge clk_scan)
    scan_in = 16'($urandom);

  // BAND SELECT CHECK
  // The band select must hold for STABLE_EDGES clk_plc edges after each
  // change (tb/band_select_check.sv). The select is inside the design, so the
  // checker and the bad input that forces the select are built only with
  // BENCH_RTL_PROBES, which tests/run_bench.sh and the Makefile's bench checks
  // define. Sign-off's bench rules forbid a reference inside dut, and a
  // netlist has other names, so sign-off builds the bench without them.
  int band_changes_written = '0;   // accepted CTRL writes that changed the band
  bit band_written = '0;           // the band of the last accepted CTRL write
  bit bad_band_select = '0;        // +bad_band_select: the select toggles inside a window

`ifdef BENCH_RTL_PROBES
  band_select_check u_band_select_check (
    .clk    (clk_plc),
    .rst_n  (rst_core_n),
    .select (dut.u_clock_mux.select)
  );

  // Forces the select back for 8 clk_plc edges, 2 edges after it changed.
  logic bad_select_value = 1'b0;

  task automatic bad_select_toggle();
    fork
      begin
        @(dut.u_clock_mux.select);
        repeat (2) @(posedge clk_plc);
        bad_select_value = !dut.u_clock_mux.select;
        $display("%t bad_band_select: the band select is forced back to %b", $realtime, bad_select_value);
        force dut.u_clock_mux.select = bad_select_value;
        repeat (8) @(posedge clk_plc);
        release dut.u_clock_mux.select;
      end
    join_none
  endtask
`else
  task automatic bad_select_toggle();
    error("+bad_band_select needs a bench built with BENCH_RTL_PROBES");
  endtask
`endif

  // The checker must have seen one change for each accepted band write.
  function automatic void check_band_select();
`ifdef BENCH_RTL_PROBES
    u_band_select_check.report();
    if (u_band_select_check.early_changes > 0)
      error($sformatf("band_select_check saw %0d changes of the band select within %0d clk_plc edges",
                      u_band_select_check.early_changes, u_band_select_check.STABLE_EDGES));
    if (band_changes_written > 0 && u_band_select_check.changes == 0)
      error($sformatf("band_select_check saw no change of the band select in a run with %0d band writes",
                      band_changes_written));
    expect_equal("band select changes seen by band_select_check", u_band_select_check.changes,
                 band_changes_written);
`endif
  endfunction

  function automatic void note_ctrl_write(input logic [15:0] data);
    if (data[0] != band_written)
      band_changes_written++;
    band_written = data[0];
  endfunction

  // CHECKS
  int errors = '0;
  int errors_shown = 20;

  function automatic void error(input string text);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR %t %s", $realtime, text);
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint want);
    if (seen != want)
      error($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, want, want));
  endfunction

  // RING SILENCE IN RESET
  bit ring_quiet = '0;

  always @(negedge ring_clk) begin
    if (ring_quiet && ring_out_valid === 1'b1)
      error("ring_out_valid high while the ring node is in reset");
  end

  // TEST CASE
  string       test_name;
  string       case_name;
  string       case_dir;
  // Each memory has one bit above the data, set before the file is read, so
  // that a missing line shows even in a two-state simulator.
  logic [12:0] adc_mem   [ADC_DEPTH];
  logic [16:0] proto_mem [256];
  logic [16:0] regs_mem  [2 * MAX_REGS];
  int          case_samples = '0;
  int          case_symbols = '0;
  int          reg_count = '0;
  logic [15:0] guard_value = '0;

  // Events from meta.txt, in file order.
  string       event_key   [MAX_EVENTS];
  int          event_value [MAX_EVENTS];
  int          event_count = '0;
  int          meta_idle_rounds = -1;
  int          meta_slip_drops  = -1;
  int          fifo_drops_expected = '0;

  task automatic load_case(input string name);
    int    fd;
    int    value;
    string line;
    string key;

    case_name = name;
    case_dir  = {"tests/cases/", name, "/"};
    case_samples = -1;
    case_symbols = -1;
    event_count  = 0;

    fd = $fopen({case_dir, "meta.txt"}, "r");
    if (fd == 0) begin
      error({"cannot open ", case_dir, "meta.txt"});
      finish();
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        if ($sscanf(line, "%s", key) == 1 && key.substr(0, 0) != "#")
          error({"unread line in meta.txt: ", line});
        continue;
      end
      case (key)
        "samples":     case_samples = value;
        "symbols":     case_symbols = value;
        "idle_rounds": meta_idle_rounds = value;
        "slip_drops":  meta_slip_drops = value;
        default: begin
          if (event_count < MAX_EVENTS) begin
            event_key[event_count]   = key;
            event_value[event_count] = value;
            event_count++;
          end else begin
            error("too many events in meta.txt");
          end
        end
      endcase
    end
    $fclose(fd);

    if (case_samples < 1 || case_samples > ADC_DEPTH || case_symbols < 1) begin
      error($sformatf("meta.txt gives %0d samples and %0d symbols", case_samples, case_symbols));
      finish();
    end

    for (int k = 0; k < ADC_DEPTH; k++)
      adc_mem[k] = '1;
    $readmemh({case_dir, "adc.hex"}, adc_mem);
    if (adc_mem[case_samples - 1][12] || (case_samples < ADC_DEPTH && !adc_mem[case_samples][12]))
      error($sformatf("adc.hex does not hold the %0d samples of meta.txt", case_samples));

    for (int k = 0; k < 256; k++)
      proto_mem[k] = '1;
    $readmemh({case_dir, "proto.hex"}, proto_mem);
    if (proto_mem[255][16])
      error("proto.hex holds fewer than 256 taps");

    for (int k = 0; k < 2 * MAX_REGS; k++)
      regs_mem[k] = '1;
    $readmemh({case_dir, "regs.hex"}, regs_mem);
    reg_count = 0;
    while (reg_count < MAX_REGS && !regs_mem[2 * reg_count + 1][16])
      reg_count++;
    if (reg_count < MAX_REGS && !regs_mem[2 * reg_count][16])
      error("regs.hex ends with an address and no data");

    guard_value = 16'd1024;
    for (int k = 0; k < reg_count; k++)
      if (regs_mem[2 * k][9:0] == REG_GUARD)
        guard_value = regs_mem[2 * k + 1][15:0];

    u_sink.load({case_dir, "expect.hex"}, case_symbols);
    $display("case %s: %0d samples, %0d symbols, %0d register writes, %0d events",
             name, case_samples, case_symbols, reg_count, event_count);
  endtask

  // Returns the value of the n-th event of this key, or -1.
  function automatic int event_of(input string key, input int n = 0);
    int seen;
    seen = 0;
    for (int k = 0; k < event_count; k++) begin
      if (event_key[k] == key) begin
        if (seen == n)
          return event_value[k];
        seen++;
      end
    end
    return -1;
  endfunction

  // Every event key must be one that the run acts on. Keys are given as one
  // string, separated by spaces.
  function automatic void accept_events(input string keys);
    for (int k = 0; k < event_count; k++) begin
      string padded;
      string word;
      bit    known;
      padded = {" ", keys, " "};
      word   = {" ", event_key[k], " "};
      known  = 0;
      for (int c = 0; c + word.len() <= padded.len(); c++)
        if (padded.substr(c, c + word.len() - 1) == word)
          known = 1;
      if (!known)
        error({"run ", test_name, " does not handle meta.txt event ", event_key[k]});
    end
  endfunction

  // ADC FEED
  // Samples go out on alternate cycles. With garbage set, adc_valid also
  // pulses with random data, which the design must ignore at that time.
  int  adc_next = '0;
  int  adc_stop = '0;
  bit  adc_garbage = '0;
  bit  adc_phase = '0;
  int  burst_delay = '0;   // cycles before a burst of random samples starts
  int  burst_left = '0;    // cycles of the burst, a sample on every odd count
  int  round_gap = '0;     // idle cycles added after sample 15 of every delivery
  int  adc_pause = '0;

  initial begin
    adc_valid  = 1'b0;
    adc_sample = '0;
  end

  always @(negedge core_clk) begin
    adc_phase = !adc_phase;
    if (burst_delay > 0) begin
      adc_valid  = 1'b0;
      adc_sample = 12'($urandom);
      burst_delay--;
    end else if (burst_left > 0) begin
      adc_valid  = burst_left[0];
      adc_sample = 12'($urandom);
      burst_left--;
    end else if (adc_phase && adc_next < adc_stop && adc_pause > 0) begin
      adc_valid  = 1'b0;
      adc_sample = 12'($urandom);
      adc_phase  = 1'b0;
      adc_pause--;
    end else if (adc_phase && adc_next < adc_stop) begin
      adc_valid  = 1'b1;
      adc_sample = adc_mem[adc_next][11:0];
      adc_next++;
      if (adc_next % 32 == 16)
        adc_pause = round_gap;
    end else if (adc_phase && adc_garbage) begin
      adc_valid  = 1'b1;
      adc_sample = 12'($urandom);
    end else begin
      adc_valid  = 1'b0;
      adc_sample = 12'($urandom);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic feed_until(input int sample);
    if (sample > case_samples)
      sample = case_samples;
    adc_stop = sample;
    while (adc_next < sample)
      @(negedge core_clk);
  endtask

  // Waits until every expected symbol has arrived, then a while longer so that
  // an extra symbol would be seen.
  task automatic drain(input int position, input int limit = 20000);
    int waited;
    waited = 0;
    while (u_sink.next < position && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_sink.next < position)
      error($sformatf("only %0d of %0d symbols within %0d cycles of the last sample",
                      u_sink.next, position, limit));
  endtask

  // RING ACCESSES
  task automatic reg_write(input logic [9:0] addr, input logic [15:0] data,
                           input logic [1:0] want = RING_OK);
    logic [15:0] rdata;
    logic [1:0]  status;
    u_ring.access(1'b1, addr, data, rdata, status);
    if (status !== want)
      error($sformatf("write 0x%04h to 0x%03h answered status %0d, expected %0d",
                      data, addr, status, want));
    if (addr == REG_CTRL && status === RING_OK)
      note_ctrl_write(data);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [15:0] data,
                          input logic [1:0] want = RING_OK);
    logic [1:0] status;
    u_ring.access(1'b0, addr, 16'($urandom), data, status);
    if (status !== want)
      error($sformatf("read of 0x%03h answered status %0d, expected %0d", addr, status, want));
  endtask

  task automatic reg_check(input logic [9:0] addr, input logic [15:0] want, input string name);
    logic [15:0] data;
    reg_read(addr, data);
    expect_equal(name, data, want);
  endtask

  // Polls STATUS until (STATUS & mask) == value.
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value,
                             input string what, input int limit = 400);
    logic [15:0] data;
    logic [1:0]  status;
    for (int k = 0; k < limit; k++) begin
      u_ring.access(1'b0, REG_STATUS, '0, data, status);
      if (verbose)
        $display("%t STATUS 0x%04h status %0d", $realtime, data, status);
      if (status === RING_OK && (data & mask) === value)
        return;
    end
    error({"STATUS never showed ", what});
  endtask

  // Retries a read of ID until the core side answers.
  task automatic wait_core(input int limit = 200);
    logic [15:0] data;
    logic [1:0]  status;
    for (int k = 0; k < limit; k++) begin
      u_ring.access(1'b0, REG_ID, '0, data, status);
      if (status === RING_OK) begin
        expect_equal("ID", data, ID_VALUE);
        return;
      end
      if (status !== RING_IN_RESET)
        error($sformatf("read of ID after reset answered status %0d", status));
    end
    error("core side never answered after reset");
  endtask

  // Retries a read of ID until the late handshake of a timed-out access is over.
  task automatic wait_served(input string after, input int limit = 20);
    logic [15:0] data;
    logic [1:0]  status;
    int          tries;
    tries = 0;
    do begin
      u_ring.access(1'b0, REG_ID, '0, data, status);
      tries++;
    end while (status == RING_REJECTED && tries < limit);
    expect_equal({"status of a read after ", after}, status, RING_OK);
    expect_equal({"ID after ", after}, data, ID_VALUE);
  endtask

  // SET-UP
  bit          verbose = '0;
  int          guard_margin = 64;   // new-clock cycles, more than the band write's answer path
  logic [15:0] ctrl_value = '0;
  int          ready_percent_run = 100;

  task automatic power_up();
    adc_garbage     = 1'b1;
    rst_core_n      = 1'b0;
    rst_ring_n      = 1'b0;

    // A netlist starts from random state, and clock edges at time 0 are not
    // real ones, so the ring is judged only once the reset has had a whole
    // ring cycle to act.
    #1ns;
    ring_cycles(1);
    u_ring.checking = 1'b1;
    ring_quiet      = 1'b1;
    ring_cycles(3);
    rst_ring_n = 1'b1;
    ring_quiet = 1'b0;
    ring_cycles(3);
    rst_core_n = 1'b1;
    wait_core();
    wait_status(STATUS_CLEARING, '0, "the taps' reset clear finish");
  endtask

  task automatic load_prototype(input bit band, input bit verify = 0);
    logic [15:0] data;
    reg_write(REG_PROTO_ADDR, {7'd0, band, 8'd0});
    for (int n = 0; n < 256; n++)
      reg_write(REG_PROTO_DATA, proto_mem[n][15:0]);
    if (verify) begin
      reg_check(REG_PROTO_ADDR, {7'd0, band, 8'd0}, "PROTO_ADDR after 256 writes");
      for (int n = 0; n < 256; n++) begin
        reg_read(REG_PROTO_DATA, data);
        expect_equal($sformatf("h[%0d] of band %0d", n, band), data, proto_mem[n][15:0]);
      end
    end
  endtask

  // Band 1 gets its prototype only in runs that use band 1. Elsewhere its
  // memory stays empty, so a filter bank that reads the wrong band fails.
  task automatic configure(input bit verify = 0, input bit both_bands = 0);
    adc_garbage = 1'b1;
    for (int k = 0; k < reg_count; k++)
      reg_write(regs_mem[2 * k][9:0], regs_mem[2 * k + 1][15:0]);
    load_prototype(1'b0);
    if (both_bands)
      load_prototype(1'b1, verify);
    adc_garbage = 1'b0;
    ctrl_value  = CTRL_RUN | CTRL_ADAPT;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_RUNNING, STATUS_RUNNING, "the filter bank running");
  endtask

  task automatic start_traffic();
    u_sink.reset_counts();
    u_sink.checking = 1'b1;
    adc_next = 0;
    adc_stop = 0;
  endtask

  task automatic check_counters();
    logic [15:0] data;
    reg_read(REG_FIFO_DROPS, data);
    expect_equal("FIFO_DROPS", data, fifo_drops_expected);
    reg_read(REG_SLIP_DROPS, data);
    expect_equal("SLIP_DROPS", data, meta_slip_drops < 0 ? 0 : meta_slip_drops);
    if (meta_idle_rounds >= 0) begin
      reg_read(REG_IDLE_ROUNDS, data);
      expect_equal("IDLE_ROUNDS", data, meta_idle_rounds);
    end
  endtask

  // Checks that the last access was answered at once, in its own slot.
  function automatic void expect_at_once(input string what);
    if (u_ring.latency != 1)
      error($sformatf("%s answered after %0d ring edges, not at once", what, u_ring.latency));
  endfunction

  // BAND SWITCH
  // The sample stream stops at a round boundary and every symbol before it
  // has been delivered, or with ready_low has reached the merge, before
  // CTRL is written. With ready_low the FIFO is full at the write, so the
  // flush loses the 17 held symbols and the drops before them, and the
  // stream goes on after them.

  // With write_edge set, CTRL is written on that ring edge, with no drain
  // before it, and the symbols are checked for order only.
  int adc_at_write = '0;   // samples fed when a band write in traffic was taken

  task automatic band_switch(input bit ready_low, input int position_given,
                             input longint write_edge = 0);
    realtime     answered;
    realtime     selected;
    real         period;
    logic [15:0] drops_before;
    logic [15:0] drops_after;
    bit          band;
    int          position;
    int          delivered;

    band = !ctrl_value[0];
    if (write_edge == 0) begin
      core_cycles(DRAIN_CYCLES);
      reg_read(REG_FIFO_DROPS, drops_before);
    end else begin
      drops_before = 16'(fifo_drops_expected);
    end

    if (ready_low) begin
      delivered = u_sink.next;
      position  = delivered + 17 + int'(drops_before) - fifo_drops_expected;
      if (position - delivered < 17 + 1)
        error($sformatf("%0d symbols behind a held sym_ready, the FIFO did not overflow",
                        position - delivered));
      fifo_drops_expected = drops_before;
    end else begin
      position = u_sink.next;
      expect_equal("FIFO_DROPS before a band switch", drops_before, fifo_drops_expected);
    end
    if (position_given >= 0)
      expect_equal("symbols before the band switch", position, position_given);

    u_sink.allow_until(position);
    u_sink.hold_exempt = 1'b1;
    ctrl_value = band ? (ctrl_value | CTRL_BAND) : (ctrl_value & ~CTRL_BAND);
    if (bad_band_select) begin
      bad_band_select = 1'b0;
      bad_select_toggle();
    end
    if (write_edge == 0) begin
      reg_write(REG_CTRL, ctrl_value);
    end else begin
      logic [15:0] data;
      logic [1:0]  status;
      u_ring.send(1'b1, REG_CTRL, ctrl_value, write_edge);
      adc_at_write = adc_next;
      u_ring.wait_response(1'b1, REG_CTRL, data, status);
      expect_equal("status of a band write in traffic", status, RING_OK);
      if (status === RING_OK)
        note_ctrl_write(ctrl_value);
      u_sink.order_restart = 1'b1;
      position = u_sink.next;
    end
    answered    = $realtime;
    adc_garbage = 1'b1;
    u_sink.jump(position);
    u_sink.valid_forbidden = 1'b1;
    u_sink.hold_exempt     = 1'b0;
    u_sink.ready_percent   = 50;

    wait_status(STATUS_SELECT | STATUS_SWITCHING, {15'd0, band} | STATUS_SWITCHING,
                "the new source selected");
    selected  = $realtime;
    core_band = band;
    period    = band ? tp_period : plc_period;

    // A second band write inside the window is refused, a plain one is not.
    reg_write(REG_CTRL, ctrl_value ^ CTRL_BAND, RING_REJECTED);
    reg_write(REG_CTRL, ctrl_value);
    reg_check(REG_CTRL, ctrl_value, "CTRL inside the window");
    reg_check(REG_STATUS, STATUS_SWITCHING | STATUS_RUNNING | {15'd0, band}, "STATUS inside the window");
    reg_read(REG_FIFO_DROPS, drops_after);
    expect_equal("FIFO_DROPS after the flush", drops_after, fifo_drops_expected);

    // The window ends GUARD new-clock cycles after select_active rises,
    // which is after the band write's answer less the answer's own path,
    // and before the poll that saw it. Garbage goes on until the first
    // bound less a margin, and the feed starts just after the second.
    while ($realtime < answered + real'(int'(guard_value) - guard_margin) * period)
      @(negedge core_clk);
    adc_garbage = 1'b0;
    while ($realtime < selected + real'(int'(guard_value) + 16) * period)
      @(negedge core_clk);
    u_sink.valid_forbidden = 1'b0;
    u_sink.ready_percent   = ready_percent_run;
  endtask

  // CORE RESET
  task automatic core_reset_begin();
    u_sink.hold_exempt = 1'b1;
    adc_stop    = adc_next;
    adc_garbage = 1'b1;
    rst_core_n  = 1'b0;
    core_band   = 1'b0;
    band_written = 1'b0;
    u_sink.ready_percent = 50;
    ring_cycles(1);
    u_sink.valid_forbidden = 1'b1;
    u_sink.zero_required   = 1'b1;
  endtask

  // Releases the reset just after a rising edge of clk_ring and checks the
  // answers to requests taken on the first and the fourth rising edge after it.
  task automatic core_reset_end();
    logic [15:0] data;
    logic [1:0]  status;
    longint      release_edge;

    u_sink.zero_required = 1'b0;
    @(posedge clk_ring);
    #1;
    rst_core_n   = 1'b1;
    release_edge = u_ring.edges;
    u_ring.send(1'b0, REG_ID, '0, release_edge + 1);
    u_ring.wait_response(1'b0, REG_ID, data, status);
    expect_equal("status of a read on the first ring edge after the core reset", status, RING_IN_RESET);
    expect_at_once("read on the first ring edge after the core reset");

    u_ring.send(1'b0, REG_ID, '0, release_edge + 4);
    u_ring.wait_response(1'b0, REG_ID, data, status);
    expect_equal("status of a read on the fourth ring edge after the core reset", status, RING_OK);
    expect_equal("ID on the fourth ring edge after the core reset", data, ID_VALUE);

    adc_garbage = 1'b0;
    u_sink.valid_forbidden = 1'b0;
    u_sink.hold_exempt     = 1'b0;
    u_sink.ready_percent   = ready_percent_run;
    wait_status(STATUS_CLEARING, '0, "the taps' reset clear finish");
  endtask

  // RUNS
  task automatic run_stream();
    start_traffic();
    feed_until(case_samples);
    drain(case_symbols);
    core_cycles(512);
  endtask

  task automatic test_workload();
    real rate;
    accept_events("");
    run_stream();
    rate = u_sink.rate();
    $display("FIGURE symbols_per_64_cycles %0.4f", rate);
    if (rate < 15.99)
      error($sformatf("throughput %0.4f symbols per 64 cycles, below 15.99", rate));
    check_counters();
  endtask

  task automatic test_ready_random();
    accept_events("");
    ready_percent_run = 70;
    void'($value$plusargs("ready_percent=%d", ready_percent_run));
    u_sink.ready_percent = ready_percent_run;
    run_stream();
    check_counters();
  endtask

  // Switches alternate between a drained FIFO and a full one.
  task automatic test_band_switch();
    int sample;

    accept_events("band_switch_after_sample symbols_before_switch");
    start_traffic();
    for (int n = 0; event_of("band_switch_after_sample", n) >= 0; n++) begin
      sample = event_of("band_switch_after_sample", n);
      if (n % 2 == 1) begin
        feed_until(sample - 4 * 32);
        u_sink.ready_percent = 0;
      end
      feed_until(sample);
      band_switch(n % 2 == 1, event_of("symbols_before_switch", n));
    end
    if (event_of("band_switch_after_sample", 1) < 0)
      error("band_switch case with fewer than two band switches");
    feed_until(case_samples);
    drain(case_symbols);
    core_cycles(512);

    reg_check(REG_STATUS, STATUS_RUNNING | {15'd0, ctrl_value[0]}, "STATUS after the freeze");
    check_counters();
    flush_sweep();
  endtask

  // FLUSH SWEEP
  // A band write whose flush meets a round start must also discard the rest
  // of the round before. Each attempt feeds four rounds of random samples in
  // band 0 and writes CTRL on a fixed ring edge, and the feed starts one
  // cycle later from one attempt to the next. Because 3 ring cycles are
  // exactly 20 clk_plc cycles, the 64 attempts put the flush on every cycle
  // of a round. Symbols are checked only for subchannel order, and the first
  // one after each write must open a round.
  localparam int SWEEP_GUARD = 32;
  localparam int SWEEP_WRITE_EDGE = 57;   // flush on the last round start near step 32

  task automatic flush_sweep();
    logic [15:0] data;
    logic [1:0]  status;
    longint      aligned;
    int          taken_before;

    if (ctrl_value[0] || plc_period != 7.5)
      error("the flush sweep needs band 0 and clk_plc at 7.5 ns");
    reg_write(REG_GUARD, 16'(SWEEP_GUARD));
    u_sink.order_only    = 1'b1;
    u_sink.order_restart = 1'b1;
    u_sink.ready_percent = 100;
    taken_before = u_sink.accepted;

    for (int step = 0; step < 64; step++) begin
      do
        @(negedge clk_ring);
      while (u_ring.edges % 3 != 0);
      aligned     = u_ring.edges;
      burst_delay = step;
      burst_left  = 255;
      u_ring.send(1'b1, REG_CTRL, ctrl_value | CTRL_BAND, aligned + SWEEP_WRITE_EDGE);
      u_ring.wait_response(1'b1, REG_CTRL, data, status);
      expect_equal("status of a band write in the flush sweep", status, RING_OK);
      if (status === RING_OK)
        note_ctrl_write(ctrl_value | CTRL_BAND);
      if (burst_left > 0)
        error("the flush sweep wrote CTRL before its samples were fed");
      u_sink.order_restart = 1'b1;

      wait_status(STATUS_SELECT, STATUS_SELECT, "clk_tp selected in the flush sweep");
      core_band = 1'b1;
      core_cycles(SWEEP_GUARD + 16);
      reg_write(REG_CTRL, ctrl_value);
      u_sink.order_restart = 1'b1;
      wait_status(STATUS_SELECT, '0, "clk_plc selected in the flush sweep");
      core_band = 1'b0;
      core_cycles(SWEEP_GUARD + 16);
    end
    $display("flush sweep: %0d symbols in order", u_sink.accepted - taken_before);
  endtask

  // BAND WRITE IN TRAFFIC
  // The equalizers take the band of a round at its start, and each slot keeps
  // it for all its taps, also when the next round follows at once with the
  // other band. A band write in traffic leaves two such rounds, the last one
  // before the write and the first one after it. The new band's taps must
  // come out of the window as they went in: the adaptation is frozen from the
  // write on, and the rounds in flight write only their samples into the new
  // band. The model cannot place a write on a cycle, so the run compares two
  // passes with the same samples, each from a core reset: one with the write
  // made once every symbol has been delivered, and one with the write on a
  // ring edge after the last sample, while a round runs and the next one
  // follows 64 cycles after it (ring edges 231 to 243 give such a write).
  // The timing loop's gains are 0, so that the rounds that the second pass
  // does not adapt leave no trace in the timing. In the new band the first
  // TRAFFIC_SKIP rounds after the window still use samples and decisions from
  // before it and are not compared. All later symbols must be equal, and
  // the step shifts are short so that a tap changed in the window shows.
  localparam int TRAFFIC_BEFORE = 24;      // rounds fed in band 0
  localparam int TRAFFIC_AFTER  = 40;      // rounds fed in band 1
  localparam int TRAFFIC_SKIP   = 8;       // rounds after the window not compared
  localparam int TRAFFIC_WRITE_EDGE = 237; // ring edges from the feed's start to the write
  int traffic_write_edge = TRAFFIC_WRITE_EDGE;

  // ADAPTATION ENABLE IN BAND 0
  // Each pass also turns adapt_en off and on again in band 0. One of the two
  // writes lands between a delivery and its round start, the other one just
  // after a round start, and the second pass swaps them. Every write acts
  // from the next delivery, so the first BAND0_COMPARED symbols of the two
  // passes must be equal. A partition that took adapt_en at its round start
  // instead of with the delivery would adapt one round more or less.
  localparam int ADAPT_OFF_EARLY = 109;   // ring edges from the feed's start
  localparam int ADAPT_OFF_LATE  = 111;
  localparam int ADAPT_ON_EARLY  = 138;
  localparam int ADAPT_ON_LATE   = 140;
  localparam int BAND0_COMPARED  = 16 * 18;

  logic [27:0] band0_word [BAND0_COMPARED];
  int          band0_mode = '0;          // 0 off, 1 record, 2 compare
  int          band0_seen = '0;
  int          band0_differ = '0;

  always @(u_sink.accepted) begin
    if (band0_mode != 0 && u_sink.accepted > 0 && band0_seen < BAND0_COMPARED) begin
      if (band0_mode == 1) begin
        band0_word[band0_seen] = u_sink.pending_word;
      end else if (u_sink.pending_word !== band0_word[band0_seen]) begin
        band0_differ++;
        if (band0_differ <= 4)
          error($sformatf("band 0 symbol %0d is %07h, the pass with the other adapt_en timing had %07h",
                          band0_seen, u_sink.pending_word, band0_word[band0_seen]));
      end
      band0_seen++;
    end
  end

  task automatic adapt_write(input longint at, input bit enable, input bit early);
    logic [15:0] data;
    logic [1:0]  status;
    ctrl_value = enable ? (ctrl_value | CTRL_ADAPT) : (ctrl_value & ~CTRL_ADAPT);
    u_ring.send(1'b1, REG_CTRL, ctrl_value, at);
    u_ring.wait_response(1'b1, REG_CTRL, data, status);
    expect_equal("status of an adapt_en write in band 0", status, RING_OK);
    if (status === RING_OK)
      note_ctrl_write(ctrl_value);
    check_adapt_landing(early);
  endtask

  task automatic band_traffic_pass(input bit in_traffic);
    longint aligned;
    int     taken;

    configure(1'b0, 1'b1);
    reg_write(REG_LOOP_KP, 16'h0000);
    reg_write(REG_LOOP_KI, 16'h0000);
    reg_write(REG_STEP_FF, 16'h0004);
    reg_write(REG_STEP_FB, 16'h0002);
    start_traffic();
    u_sink.order_only    = 1'b1;
    u_sink.order_restart = 1'b1;

    // The feed starts on a ring edge of a fixed clk_plc phase, since three
    // ring cycles are exactly 20 clk_plc cycles.
    do
      @(negedge clk_ring);
    while (u_ring.edges % 3 != 0);
    aligned  = u_ring.edges;
    adc_stop = 32 * TRAFFIC_BEFORE;
    band0_seen   = 0;
    band0_differ = 0;
    band0_mode   = in_traffic ? 2 : 1;
    adapt_write(aligned + (in_traffic ? ADAPT_OFF_LATE : ADAPT_OFF_EARLY), 1'b0, !in_traffic);
    adapt_write(aligned + (in_traffic ? ADAPT_ON_EARLY : ADAPT_ON_LATE), 1'b1, in_traffic);
    if (in_traffic) begin
      band_switch(1'b0, -1, aligned + traffic_write_edge);
      if (adc_at_write != 32 * TRAFFIC_BEFORE)
        error($sformatf("the band write in traffic was taken after %0d samples, before the feed's end at %0d",
                        adc_at_write, 32 * TRAFFIC_BEFORE));
    end else begin
      feed_until(32 * TRAFFIC_BEFORE);
      band_switch(1'b0, -1);
    end
    taken = u_sink.accepted;
    band0_mode = 0;
    if (band0_seen < BAND0_COMPARED)
      error($sformatf("only %0d band 0 symbols before the band write, %0d compared", band0_seen, BAND0_COMPARED));
    if (band0_differ > 0)
      error($sformatf("%0d of the first %0d band 0 symbols differ between the adapt_en timings", band0_differ,
                      BAND0_COMPARED));
    u_sink.start_capture(in_traffic ? 2 : 1, 16 * TRAFFIC_SKIP);
    feed_until(32 * (TRAFFIC_BEFORE + TRAFFIC_AFTER));
    core_cycles(DRAIN_CYCLES);
    $display("band write %s: %0d symbols before the window, %0d after it, %0d of them compared",
             in_traffic ? "in traffic" : "drained", taken, u_sink.capture_seen,
             u_sink.capture_seen - 16 * TRAFFIC_SKIP);
    if (u_sink.capture_seen < 16 * (TRAFFIC_AFTER - 4))
      error($sformatf("only %0d symbols after the window, %0d rounds fed", u_sink.capture_seen,
                      TRAFFIC_AFTER));
    if (in_traffic && u_sink.capture_seen - u_sink.capture_skip != u_sink.captured)
      error($sformatf("%0d symbols after the skip, the drained pass had %0d",
                      u_sink.capture_seen - u_sink.capture_skip, u_sink.captured));
    u_sink.start_capture(0, 0);
    check_counters();
  endtask

  task automatic test_band_traffic();
    accept_events("");
    void'($value$plusargs("traffic_write_edge=%d", traffic_write_edge));
    band_traffic_pass(1'b0);
    core_reset_begin();
    ring_cycles(4);
    core_reset_end();
    ctrl_value = '0;
    band_traffic_pass(1'b1);
    check_band_rounds();
  endtask

  // With the RTL probes, the run also checks that the band write of the
  // second pass fell between two round starts 64 cycles apart.
`ifdef BENCH_RTL_PROBES
  // Counted in rising edges of clk_core, which switches source in the window.
  longint probe_core_edges   = 0;
  longint probe_round_last   = -1;   // the latest round start
  longint probe_round_before = -1;   // the round start before the latest band change
  longint probe_round_after  = -1;   // the round start after it
  longint probe_band_change  = -1;

  always @(posedge dut.clk_core)
    probe_core_edges++;

  always @(posedge dut.round_start) begin
    probe_round_last = probe_core_edges;
    if (probe_band_change >= 0 && probe_round_after < 0)
      probe_round_after = probe_core_edges;
  end

  always @(dut.cfg_band) begin
    probe_band_change  = probe_core_edges;
    probe_round_before = probe_round_last;
    probe_round_after  = -1;
  end

  function automatic void check_band_rounds();
    longint ahead;
    longint behind;
    ahead  = probe_band_change - probe_round_before;
    behind = probe_round_after - probe_band_change;
    $display("band write in traffic: the band changed %0d clk_core cycles after a round start and %0d before the next",
             ahead, behind);
    if (probe_round_before < 0 || probe_round_after < 0 || ahead + behind != 64)
      error("the band write in traffic did not fall between two round starts 64 cycles apart");
  endfunction
`else
  function automatic void check_band_rounds();
  endfunction
`endif

  task automatic test_slip();
    real rate;
    accept_events("");
    run_stream();
    rate = u_sink.rate();
    $display("FIGURE %s_symbols_per_64_cycles %0.4f", test_name, rate);
    $display("%0d gaps in the symbol stream", u_sink.gap_count);
    if (test_name == "slip_slow" && rate < 15.99)
      error($sformatf("rate %0.4f symbols per 64 cycles, below 15.99", rate));
    if (test_name == "slip_slow" && meta_idle_rounds < 1)
      error("slip_slow case without an idle round");
    if (test_name == "slip_fast" && meta_slip_drops < 1)
      error("slip_fast case without a dropped pair");
    if (meta_idle_rounds >= 0)
      expect_equal("gaps in the symbol stream", u_sink.gap_count, meta_idle_rounds);
    check_counters();
  endtask

  task automatic test_plain();
    accept_events("");
    run_stream();
    check_counters();
  endtask

  // A clear in flight is timed from the first symbol of the round before the
  // last one. It reaches the partitions 43 cycles after the last round start,
  // which must still finish its tap writes before the clear begins.
  localparam int IN_FLIGHT_WAIT = 20;

  task automatic tap_clear(input int sample, input int band, input int symbols_before);
    if (band < 0)
      error("tap clear without its band in meta.txt");
    feed_until(sample);
    if (symbols_before < 0) begin
      core_cycles(DRAIN_CYCLES);
    end else begin
      drain(symbols_before - 31, DRAIN_CYCLES);
      core_cycles(IN_FLIGHT_WAIT);
    end
    reg_write(REG_TAP_CLEAR, 16'(band));
    reg_write(REG_TAP_CLEAR, 16'(band), RING_REJECTED);
    reg_check(REG_TAP_CLEAR, '0, "TAP_CLEAR read");
    wait_status(STATUS_CLEARING, '0, "the tap clear finish");
  endtask

  task automatic test_tap_clear();
    int after;
    int in_flight;

    accept_events({"tap_clear_after_sample tap_clear_band tap_clear_in_flight_after_sample ",
                   "tap_clear_in_flight_band symbols_before_clear"});
    start_traffic();
    after     = 0;
    in_flight = 0;
    for (int k = 0; k < event_count; k++) begin
      if (event_key[k] == "tap_clear_after_sample") begin
        tap_clear(event_value[k], event_of("tap_clear_band", after), -1);
        after++;
      end else if (event_key[k] == "tap_clear_in_flight_after_sample") begin
        if (event_of("symbols_before_clear", in_flight) < 32)
          error("tap clear in flight without symbols_before_clear in meta.txt");
        tap_clear(event_value[k], event_of("tap_clear_in_flight_band", in_flight),
                  event_of("symbols_before_clear", in_flight));
        in_flight++;
      end
    end
    if (event_of("tap_clear_after_sample", 0) < 0)
      error("tap_clear case without a clear");
    feed_until(case_samples);
    drain(case_symbols);
    core_cycles(512);
    check_counters();
  endtask

  // DROPS CUT BY A CORE RESET
  // In scan mode the region resets follow rst_core_n without a clock edge,
  // so a pulse between two clk_scan edges must also clear a FIFO drop that
  // has landed in the control block and not yet reached its counter. Each
  // pass holds sym_ready low, so that from 17 symbols on the FIFO drops one
  // symbol every 4 cycles. The pulse follows the rising edge DROP_CYCLES + 1
  // cycles after sym_valid first rose, and the passes step it over the 4
  // phases of the drops. Every counter must read 0 afterwards.
  localparam int DROP_PASSES = 4;
  localparam int DROP_CYCLES = 99;

  task automatic drop_reset_pass(input int cycles);
    ctrl_value = CTRL_RUN;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_RUNNING, STATUS_RUNNING, "the filter bank running");
    u_sink.order_only    = 1'b1;
    u_sink.order_restart = 1'b1;
    u_sink.ready_percent = 0;
    adc_next = 0;
    adc_stop = case_samples;
    for (int k = 0; k < DRAIN_CYCLES && sym_valid !== 1'b1; k++)
      @(negedge core_clk);
    if (sym_valid !== 1'b1)
      error("no symbol within DRAIN_CYCLES cycles of the feed's start after a core reset");
    core_cycles(cycles);

    @(posedge clk_scan);
    #2;
    u_sink.hold_exempt = 1'b1;
    rst_core_n = 1'b0;
    #5;
    rst_core_n = 1'b1;
    adc_stop = adc_next;
    core_cycles(4);
    u_sink.hold_exempt   = 1'b0;
    u_sink.ready_percent = ready_percent_run;
    band_written = 1'b0;
    ctrl_value   = '0;

    wait_core();
    wait_status(STATUS_CLEARING, '0, "the taps' reset clear finish");
    reg_check(REG_CTRL, 16'h0000, "CTRL after a core reset in drops");
    reg_check(REG_FIFO_DROPS, 16'h0000, "FIFO_DROPS after a core reset in drops");
    reg_check(REG_SLIP_DROPS, 16'h0000, "SLIP_DROPS after a core reset in drops");
    reg_check(REG_IDLE_ROUNDS, 16'h0000, "IDLE_ROUNDS after a core reset in drops");
  endtask

  task automatic test_scan_capture();
    test_plain();
    for (int k = 0; k < DROP_PASSES; k++)
      drop_reset_pass(DROP_CYCLES + k);
  endtask

  // A core reset in mid-traffic and mid-access, then the whole case again
  // from the start, then a time-out cleared by a core reset, then a reset
  // taken while clk_tp drives the core.
  task automatic test_core_reset();
    logic [15:0] data;
    logic [1:0]  status;

    accept_events("");
    start_traffic();
    feed_until(case_samples / 6);

    u_ring.send(1'b1, REG_GUARD, 16'h0200);
    ring_cycles(2);
    core_reset_begin();
    u_ring.wait_response(1'b1, REG_GUARD, data, status);
    expect_equal("status of a write cut by the core reset", status, RING_IN_RESET);
    if (u_sink.next == 0)
      error("no symbol before the core reset, so it was not in mid-traffic");

    ring_cycles(3);
    u_ring.access(1'b0, REG_ID, '0, data, status);
    expect_equal("status of a read in the core reset", status, RING_IN_RESET);
    expect_at_once("read in the core reset");
    u_ring.pass(4'h5, 1'b0, 1'b1, 10'h001, 16'hA5C3, 2'd0);
    ring_cycles(4);
    core_reset_end();

    reg_check(REG_GUARD, 16'h0400, "GUARD after the reset undid the write");
    reg_check(REG_CTRL, 16'h0000, "CTRL after the core reset");
    configure();
    run_stream();
    check_counters();

    // time-out cleared by a core reset
    ctrl_value = '0;
    reg_write(REG_CTRL, ctrl_value);
    plc_stopped = 1'b1;
    u_ring.access(1'b0, REG_STEP_FF, '0, data, status);
    expect_equal("status of a read with clk_core stopped", status, RING_TIMEOUT);
    u_ring.access(1'b0, REG_ID, '0, data, status);
    expect_equal("status of a read behind a time-out", status, RING_REJECTED);
    core_reset_begin();
    ring_cycles(2);
    plc_stopped = 1'b0;
    ring_cycles(2);
    core_reset_end();

    // a core reset returns clk_core to clk_plc
    reg_write(REG_CTRL, CTRL_BAND);
    wait_status(STATUS_SELECT, STATUS_SELECT, "clk_tp selected");
    core_band = 1'b1;
    core_reset_begin();
    ring_cycles(4);
    core_reset_end();
    reg_check(REG_STATUS, 16'h0000, "STATUS after a core reset in the twisted-pair band");

    // the timing detector's previous late sample after a core reset
    detector_reset_pass(1);
    detector_reset_pass(2);
  endtask

  // The Gardner detector of each slot takes the late sample of the slot's
  // previous round, which a core reset must set to 0. With the case's
  // prototype the first processed round after a reset has an early sample of
  // 0 at the detector's scale, so a value left from before the reset is
  // multiplied by 0. A flat prototype gives the start-up frames the size of
  // the samples. Two passes from a core reset, after traffic that leaves
  // other late samples, must give the same symbols; the loop gains are high
  // so that a different error in one round moves the timing for good.
  localparam int DETECTOR_ROUNDS = 40;

  task automatic detector_reset_pass(input int mode);
    core_reset_begin();
    ring_cycles(4);
    core_reset_end();
    reg_write(REG_PROTO_ADDR, 16'h0000);
    for (int n = 0; n < 256; n++)
      reg_write(REG_PROTO_DATA, 16'h0800);
    reg_write(REG_LOOP_KP, 16'h0400);
    reg_write(REG_LOOP_KI, 16'h0100);
    ctrl_value = CTRL_RUN | CTRL_ADAPT;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_RUNNING, STATUS_RUNNING, "the filter bank running");
    start_traffic();
    u_sink.order_only    = 1'b1;
    u_sink.order_restart = 1'b1;
    u_sink.start_capture(mode, 0);
    feed_until(32 * DETECTOR_ROUNDS);
    core_cycles(DRAIN_CYCLES);
    $display("flat prototype after a core reset, pass %0d: %0d symbols", mode, u_sink.capture_seen);
    if (u_sink.capture_seen < 16 * (DETECTOR_ROUNDS - 8))
      error($sformatf("only %0d symbols from %0d rounds with the flat prototype", u_sink.capture_seen,
                      DETECTOR_ROUNDS));
    if (mode == 2 && u_sink.capture_seen != u_sink.captured)
      error($sformatf("%0d symbols with the flat prototype, the first pass had %0d",
                      u_sink.capture_seen, u_sink.captured));
    u_sink.start_capture(0, 0);
    u_sink.order_only = 1'b0;
  endtask

  // Ring resets in mid-traffic, one of them in mid-access. The symbol stream
  // must go on untouched.
  task automatic ring_reset(input bit in_access);
    logic [15:0] data;
    logic [1:0]  status;
    longint      release_edge;

    if (in_access) begin
      u_ring.send(1'b1, REG_GUARD, 16'h0123);
      ring_cycles(2);
    end
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_quiet = 1'b1;
    u_ring.forget();
    ring_cycles(2);
    u_ring.send(1'b0, REG_ID, '0);
    ring_cycles(4);
    u_ring.forget();

    @(posedge clk_ring);
    #1;
    rst_ring_n   = 1'b1;
    ring_quiet   = 1'b0;
    release_edge = u_ring.edges;
    u_ring.send(1'b1, REG_GUARD, 16'h0321, release_edge + 3);
    u_ring.wait_response(1'b1, REG_GUARD, data, status);
    expect_equal("status of a write on the third ring edge after the ring reset", status, RING_OK);
    reg_check(REG_GUARD, 16'h0321, "GUARD written right after the ring reset");
  endtask

  task automatic test_ring_reset();
    accept_events("");
    start_traffic();
    adc_stop = case_samples;
    while (adc_next < case_samples / 3)
      @(negedge core_clk);
    if (u_sink.next == 0)
      error("no symbol before the ring reset, so it was not in mid-traffic");
    ring_reset(1'b1);
    while (adc_next < 2 * case_samples / 3)
      @(negedge core_clk);
    ring_reset(1'b0);
    drain(case_symbols, 20000 + 2 * case_samples);
    core_cycles(512);
    check_counters();
  endtask

  task automatic test_ring_timeout();
    logic [15:0] data;
    logic [15:0] guard;
    logic [1:0]  status;
    bit          served;

    accept_events("");
    start_traffic();
    adc_stop = case_samples;
    while (adc_next < case_samples / 3)
      @(negedge core_clk);

    // The clock stops before the request is taken, so the core never sees
    // it until the clock runs again.
    @(negedge clk_ring);
    plc_stopped = 1'b1;
    u_ring.access(1'b1, REG_GUARD, 16'h0155, data, status);
    expect_equal("status of a write with clk_core stopped", status, RING_TIMEOUT);
    if (u_ring.latency < 64 || u_ring.latency > 67)
      error($sformatf("time-out after %0d ring edges, not 64", u_ring.latency));

    u_ring.access(1'b0, REG_ID, '0, data, status);
    expect_equal("status of a read behind a time-out", status, RING_REJECTED);
    expect_at_once("read behind a time-out");
    u_ring.pass(4'h1, 1'b0, 1'b0, 10'h011, 16'h0000, 2'd0);
    ring_cycles(8);

    // The clock comes back for 75 ns, long enough for the core to take the
    // write and raise its acknowledge, then stops again. The ring side needs
    // two synchronizer edges and one more edge before it drops the request,
    // so the late handshake is still open and the node must refuse requests.
    plc_stopped = 1'b0;
    #75;
    plc_stopped = 1'b1;
    ring_cycles(4);
    u_ring.access(1'b0, REG_ID, '0, data, status);
    expect_equal("status of a read while the late acknowledge is held", status, RING_REJECTED);
    expect_at_once("read while the late acknowledge is held");
    ring_cycles(2);
    plc_stopped = 1'b0;

    wait_served("the late acknowledge");
    reg_read(REG_GUARD, data);
    if (data != 16'h0155 && data != 16'h0400)
      error($sformatf("GUARD is 0x%04h after a timed-out write of 0x0155", data));
    $display("the timed-out write %s", data == 16'h0155 ? "took effect" : "was lost");
    guard = data;

    // The clock stops while the core holds the acknowledge of a read. A
    // request taken after that cannot be served before the clock returns.
    u_ring.send(1'b0, REG_ID, '0);
    ring_cycles(3);
    plc_stopped = 1'b1;
    u_ring.wait_response(1'b0, REG_ID, data, status);
    served = status == RING_OK;
    if (!served)
      expect_equal("status of a read cut by the stopped clock", status, RING_TIMEOUT);
    u_ring.access(1'b1, REG_GUARD, 16'h0266, data, status);
    if (served) begin
      expect_equal("status of a write after a served read, clk_core stopped", status, RING_TIMEOUT);
      if (u_ring.latency < 64 || u_ring.latency > 67)
        error($sformatf("time-out after %0d ring edges, not 64", u_ring.latency));
    end else begin
      expect_equal("status of a write behind a time-out", status, RING_REJECTED);
      expect_at_once("write behind a time-out");
    end
    $display("the clock stopped %s the read was acknowledged", served ? string'("after") : string'("before"));
    ring_cycles(2);
    plc_stopped = 1'b0;

    wait_served("the clock stop after a read");
    reg_read(REG_GUARD, data);
    if (data != guard && data != 16'h0266)
      error($sformatf("GUARD is 0x%04h after a timed-out write of 0x0266", data));

    drain(case_symbols, 20000 + 2 * case_samples);
    core_cycles(512);
    check_counters();
  endtask

  // RTL PROBES OF THE ROUND AND BRIDGE RULES
  // These checks look inside the design, so they are built only with
  // BENCH_RTL_PROBES, as the band select check is. Every name they use
  // stands in the defines below. Without the define the runs that need them
  // fail at once.
`ifdef BENCH_RTL_PROBES
  localparam bit RTL_PROBES = 1'b1;
`define PROBE_CORE_CLOCK     dut.clk_core
`define PROBE_DELIVERY       dut.u_timing_loop.delivery
`define PROBE_LOOP_FREEZE    dut.u_timing_loop.freeze
`define PROBE_CTRL_ADAPT     dut.u_core_ctrl.ctrl_adapt_en
`define PROBE_CTRL_BAND      dut.u_core_ctrl.ctrl_band
`define PROBE_RING_RESET_N   dut.ring_rst_n
`define PROBE_CORE_UP        dut.u_ring_node.core_up
`define PROBE_ACK_SEEN       dut.u_ring_node.ack_seen
`define PROBE_BRIDGE_RESET_N dut.u_core_ctrl.u_bridge.rst_n
`define PROBE_REQ_SEEN       dut.u_core_ctrl.u_bridge.req_seen
`define PROBE_TAKE           dut.u_core_ctrl.u_bridge.take
`define PROBE_PROTO_WAIT     dut.u_core_ctrl.proto_wait
`define PROBE_BRIDGE_REQ     dut.bridge_req
`else
  localparam bit RTL_PROBES = 1'b0;
`define PROBE_ACK_SEEN       1'b0
`define PROBE_TAKE           1'b0
`define PROBE_PROTO_WAIT     1'b0
`define PROBE_BRIDGE_REQ     1'b0
`endif

  function automatic bit probes_built();
    if (!RTL_PROBES)
      error({"run ", test_name, " needs a bench built with BENCH_RTL_PROBES"});
    return RTL_PROBES;
  endfunction

  // Rising edges of clk_ring, as the ring master counts them.
  realtime ring_edge_time = -1.0;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  // Call between two edges only.
  function automatic realtime ring_edge_at(input longint edge_number);
    return ring_edge_time + real'(edge_number - u_ring.edges) * ring_period;
  endfunction

  // ADAPTATION ENABLE PROBE
  // The timing loop samples its freeze with the delivery that completes a
  // round, and each partition takes cfg_adapt with that round's start a few
  // cycles later. Rounds are at least 64 cycles apart, so each round start
  // belongs to the latest delivery. Cycle 0 is the cycle of the delivery.
  bit      adapt_probe = '0;
  longint  core_edges = '0;
  longint  delivery_edge = -1;
  realtime delivery_time = -1.0;
  int      deliveries = '0;
  bit      loop_enable = '0;
  int      ctrl_cycle = -1;         // round cycle of the last change of CTRL.adapt_en or CTRL.band
  realtime ctrl_time = -1.0;
  int      enable_rounds = '0;
  int      enable_splits = '0;

  function automatic void check_partition_enable(input int index, input logic start, input logic enable);
    if (start === 1'b1 && enable !== loop_enable) begin
      enable_splits++;
      error({$sformatf("adaptation enable split in the round delivered at %0.1f ns: ", delivery_time),
             $sformatf("the timing loop took %0b with the delivery, partition %0d took %b with its round_start ",
                       loop_enable, index, enable),
             $sformatf("(CTRL changed in cycle %0d of the round)", ctrl_cycle)});
    end
  endfunction

`ifdef BENCH_RTL_PROBES
  always @(posedge `PROBE_CORE_CLOCK) begin
    core_edges++;
    if (`PROBE_DELIVERY === 1'b1) begin
      delivery_edge = core_edges;
      delivery_time = $realtime;
      deliveries++;
      loop_enable = !`PROBE_LOOP_FREEZE;
    end
    if (adapt_probe) begin
      if (dut.u_eq0.round_start === 1'b1)
        enable_rounds++;
      check_partition_enable(0, dut.u_eq0.round_start, dut.u_eq0.cfg_adapt);
      check_partition_enable(1, dut.u_eq1.round_start, dut.u_eq1.cfg_adapt);
      check_partition_enable(2, dut.u_eq2.round_start, dut.u_eq2.cfg_adapt);
      check_partition_enable(3, dut.u_eq3.round_start, dut.u_eq3.cfg_adapt);
    end
  end

  always @(`PROBE_CTRL_ADAPT or `PROBE_CTRL_BAND) begin
    ctrl_time  = $realtime;
    ctrl_cycle = int'(core_edges - delivery_edge) + 1;
  end
`endif

  // With the RTL probes, band_traffic also checks where its adapt_en writes
  // landed, counted in clk_core edges.
`ifdef BENCH_RTL_PROBES
  longint landing_edges = 0;
  longint landing_delivery = -1;
  longint landing_start = -1;
  int     landing_after_delivery = -1;
  int     landing_after_start = -1;

  always @(posedge `PROBE_CORE_CLOCK) begin
    landing_edges++;
    if (`PROBE_DELIVERY === 1'b1)
      landing_delivery = landing_edges;
    if (dut.round_start === 1'b1)
      landing_start = landing_edges;
  end

  always @(`PROBE_CTRL_ADAPT) begin
    landing_after_delivery = int'(landing_edges - landing_delivery);
    landing_after_start    = landing_start >= landing_delivery ? int'(landing_edges - landing_start) : -1;
  end

  // The new value is first taken on the edge after the change.
  function automatic void check_adapt_landing(input bit early);
    $display("%t adapt_en changed %0d clk_core edges after a delivery, %0d after its round start",
             $realtime, landing_after_delivery, landing_after_start);
    if (early && (landing_after_delivery < 0 || landing_after_delivery > 4 || landing_after_start >= 0))
      error("an adapt_en write aimed between a delivery and its round start landed elsewhere");
    if (!early && (landing_after_start < 1 || landing_after_delivery > 40))
      error("an adapt_en write aimed just after a round start landed elsewhere");
  endfunction
`else
  function automatic void check_adapt_landing(input bit early);
  endfunction
`endif

  // BRIDGE PROBES
  // A field that one domain holds for the other must not move while the
  // other side may capture it, also when the holder's own reset falls. The
  // ring node's core-up flag, a clk_ring register, may move only on a clk_ring
  // edge or with the ring reset.
  bit bridge_probe = '0;
  int bridge_faults = '0;

  function automatic void bridge_fault(input string text);
    bridge_faults++;
    error(text);
  endfunction

`ifdef BENCH_RTL_PROBES
  // from the rise of the synchronized request until the acknowledge falls
  function automatic bit core_may_capture();
    return `PROBE_BRIDGE_RESET_N === 1'b1 && (`PROBE_REQ_SEEN === 1'b1 || dut.bridge_ack === 1'b1);
  endfunction

  // the ring node takes the answer on its next edge
  function automatic bit ring_may_capture();
    return `PROBE_BRIDGE_REQ === 1'b1 && `PROBE_ACK_SEEN === 1'b1;
  endfunction

  always @(dut.bridge_write or dut.bridge_addr or dut.bridge_wdata) begin
    if (bridge_probe && core_may_capture())
      bridge_fault({$sformatf("the ring node's request fields changed to write %b, address 0x%03h, data 0x%04h ",
                              dut.bridge_write, dut.bridge_addr, dut.bridge_wdata),
                    $sformatf("while the core side may capture them (rst_ring_n %b)", rst_ring_n)});
  end

  always @(dut.bridge_rdata or dut.bridge_status) begin
    if (bridge_probe && ring_may_capture())
      bridge_fault({$sformatf("the bridge's read data and status changed to 0x%04h, %0d ", dut.bridge_rdata,
                              dut.bridge_status),
                    $sformatf("while the ring node's synchronized acknowledge was high (rst_core_n %b)", rst_core_n)});
  end

  always @(`PROBE_CORE_UP) begin
    if (bridge_probe && $realtime != ring_edge_time && `PROBE_RING_RESET_N !== 1'b0)
      bridge_fault({$sformatf("the ring node's core-up flag changed to %b %0.1f ns after a clk_ring edge, ",
                              `PROBE_CORE_UP, $realtime - ring_edge_time),
                    $sformatf("not on an edge or by the ring reset (rst_core_n %b)", rst_core_n)});
  end
`endif

  // ROUND SPACING
  // Every delivery gets round_gap idle cycles after its sample 15, so its
  // round starts 64 + round_gap cycles after the one before. The filter
  // bank's latency does not depend on the spacing of the samples, so the
  // case's symbols stand.
  localparam int SPACING_ROUNDS = 40;

  task automatic spacing_pass(input int gap);
    int wrong;

    round_gap = gap;
    start_traffic();
    wrong = u_sink.errors;
    feed_until(32 * SPACING_ROUNDS);
    core_cycles(DRAIN_CYCLES);
    round_gap = 0;
    wrong = u_sink.errors - wrong;
    $display("rounds %0d cycles apart: %0d symbols compared, %0d differ from the model", 64 + gap,
             u_sink.next, wrong);
    if (wrong > 0)
      error($sformatf("rounds %0d cycles apart: %0d of %0d symbols differ from the model", 64 + gap, wrong,
                      u_sink.next));
    if (u_sink.next < 16 * (SPACING_ROUNDS - 8))
      error($sformatf("only %0d symbols from %0d rounds %0d cycles apart", u_sink.next, SPACING_ROUNDS, 64 + gap));
  endtask

  task automatic test_round_spacing();
    logic [15:0] data;

    accept_events("");
    spacing_pass(1);
    core_reset_begin();
    ring_cycles(4);
    core_reset_end();
    configure();
    spacing_pass(2);
    reg_read(REG_FIFO_DROPS, data);
    expect_equal("FIFO_DROPS", data, 0);
  endtask

  // ADAPTATION ENABLE
  // CTRL toggles adapt_en every 4 to 7 rounds. Half of the writes, in pairs
  // so that both directions are covered, are aimed at cycle 3 of a round,
  // between the delivery and its round start, and the others go out on a
  // random ring edge. A band write aimed the same way ends the run. The probe
  // compares the enable of the loop and of every partition in each round.
  localparam int ENABLE_WRITES = 12;
  localparam int ENABLE_FILL   = 12;   // rounds before the first write
  localparam int ENABLE_AIM    = 3;    // round cycle aimed at

  real write_latency = -1.0;           // ns from the ring edge that takes a CTRL write to the register's change

  task automatic wait_deliveries(input int count);
    int target;
    target = deliveries + count;
    while (deliveries < target)
      @(negedge core_clk);
  endtask

  // First ring edge from first_edge on whose CTRL write should change the
  // register in cycle ENABLE_AIM of a round. Ring edges fall on 48 phases of
  // a round, 10 ns apart, so one lands within 5.25 ns of the aim.
  function automatic longint window_edge(input longint first_edge);
    real round_ns;
    real offset;
    round_ns = 64.0 * plc_period;
    for (longint n = first_edge; n < first_edge + 96; n++) begin
      offset = ring_edge_at(n) + write_latency - delivery_time - real'(ENABLE_AIM - 1) * plc_period;
      offset = offset - round_ns * $floor(offset / round_ns + 0.5);
      if (offset > -0.7 * plc_period && offset < 0.7 * plc_period)
        return n;
    end
    return first_edge;
  endfunction

  task automatic ctrl_write_at(input bit aimed, input logic [15:0] value, output int cycle);
    logic [15:0] data;
    logic [1:0]  status;
    longint      at;

    at = u_ring.edges + 2;
    if (aimed && write_latency > 0.0)
      at = window_edge(at);
    else
      at += $urandom_range(9);
    u_ring.send(1'b1, REG_CTRL, value, at);
    u_ring.wait_response(1'b1, REG_CTRL, data, status);
    expect_equal("status of a CTRL write in traffic", status, RING_OK);
    if (status === RING_OK)
      note_ctrl_write(value);
    write_latency = ctrl_time - ring_edge_at(at);
    cycle = ctrl_cycle;
  endtask

  task automatic test_adapt_enable();
    int cycle;
    int hits;
    int band_cycle;

    accept_events("");
    if (!probes_built())
      return;
    reg_write(REG_LOOP_KP, 16'd2000);
    start_traffic();
    u_sink.order_only    = 1'b1;
    u_sink.order_restart = 1'b1;
    adc_stop = case_samples;
    wait_deliveries(ENABLE_FILL);
    adapt_probe = 1'b1;

    hits = 0;
    for (int n = 0; n < ENABLE_WRITES; n++) begin
      wait_deliveries($urandom_range(7, 4));
      ctrl_value ^= CTRL_ADAPT;
      ctrl_write_at(n % 4 == 1 || n % 4 == 2, ctrl_value, cycle);
      $display("%t CTRL write %0d sets adapt_en %0b in cycle %0d of a round", $realtime, n, ctrl_value[2], cycle);
      if (cycle >= 1 && cycle <= 5)
        hits++;
    end

    // band write with adaptation on
    if (!ctrl_value[2]) begin
      ctrl_value |= CTRL_ADAPT;
      ctrl_write_at(1'b0, ctrl_value, cycle);
    end
    wait_deliveries(4);
    ctrl_value ^= CTRL_BAND;
    ctrl_write_at(1'b1, ctrl_value, band_cycle);
    $display("%t band write to band %0d in cycle %0d of a round", $realtime, ctrl_value[0], band_cycle);
    adc_stop = adc_next;
    u_sink.order_restart = 1'b1;
    wait_status(STATUS_SELECT, {15'd0, ctrl_value[0]}, "the new source selected");
    core_band = ctrl_value[0];
    core_cycles(256);
    adapt_probe = 1'b0;

    $display("adaptation enable: %0d rounds compared, %0d of %0d CTRL writes in cycles 1 to 5, %0d splits",
             enable_rounds, hits, ENABLE_WRITES, enable_splits);
    if (hits < ENABLE_WRITES / 4)
      error($sformatf("only %0d of %0d CTRL writes changed adapt_en in cycles 1 to 5 of a round", hits,
                      ENABLE_WRITES));
    if (band_cycle < 1 || band_cycle > 5)
      error($sformatf("the band write changed CTRL in cycle %0d of a round, not in cycles 1 to 5", band_cycle));
  endtask

  // SHORT GUARD
  // Each pass feeds GUARD_ROUNDS deliveries of random samples and stops after
  // the last sample of a delivery. The band write is taken so that its
  // request rises at the ring node with that last sample, which puts the
  // write a few cycles after it. From the answer on sym_valid must stay low
  // for QUIET_CYCLES cycles of the new clock, since no sample follows.
  //
  // The later passes run with adaptation on and a FREEZE of 0 or 1. Some stop
  // half-way through a round, and all feed again once the window is over.
  // sym_valid must then stay low until a round of the new samples is fed,
  // and only the rounds made of new samples may come out.
  localparam int GUARD_ROUNDS = 8;
  localparam int QUIET_CYCLES = 2000;
  localparam int RESUME_ROUNDS = 2;    // rounds fed after the window
  localparam int RESUME_DRAIN = 500;   // from the last sample after the window to its last symbol

  bit      quiet_watch = '0;
  realtime quiet_from = 0.0;
  realtime quiet_first = -1.0;      // first and last sym_valid seen high, from quiet_from
  realtime quiet_last = -1.0;
  string   quiet_write = "";

  always @(negedge core_clk) begin
    if (quiet_watch && sym_valid === 1'b1) begin
      if (quiet_first < 0.0) begin
        quiet_first = $realtime - quiet_from;
        error($sformatf("sym_valid high %0.1f ns after the answer to %s, before a round of samples fed after the window",
                        quiet_first, quiet_write));
      end
      quiet_last = $realtime - quiet_from;
    end
  end

  // STALE ROUNDS
  // A round that took a sample at or before the band write is discarded, and
  // if its delivery completes after the write the loop and every partition
  // must also leave it out of the adaptation. The bench counts its own
  // samples at the pins from the start of each pass, which starts on a round
  // boundary, so round n of a pass holds its samples 32n to 32n + 31 and
  // completes with the pass's delivery n. The partitions take the enable with
  // the round_start that follows each delivery.
  bit         stale_probe = '0;
  string      stale_setting = "";
  longint     stale_edges = '0;
  int         stale_fed = '0;           // samples of this pass at the pins
  int         stale_limit = -1;         // samples fed by the band write, -1 before it
  longint     stale_write_edge = '0;
  int         stale_delivered = '0;     // deliveries in this pass
  int         stale_checked = '0;       // stale rounds delivered after the write
  int         stale_adapted = '0;
  int         stale_round = -1;         // stale round awaiting its round_starts
  longint     stale_after = '0;         // its delivery, in cycles after the write
  realtime    stale_time = 0.0;
  bit         stale_loop = '0;          // the loop adapts on it
  logic [3:0] stale_parts = '0;         // cfg_adapt of each partition
  logic [3:0] stale_seen = '0;

  function automatic void stale_judge();
    int taken;
    taken = stale_limit - 32 * stale_round;
    if (taken > 32)
      taken = 32;
    stale_checked++;
    if (stale_seen != 4'hF) begin
      error($sformatf("stale round %0d (%s) delivered at %0.1f ns saw round_start in partitions %b only",
                      stale_round, stale_setting, stale_time, stale_seen));
    end else if (stale_loop || stale_parts != 4'h0) begin
      stale_adapted++;
      error({$sformatf("stale round %0d of the pass (samples %0d to %0d, %0d of them fed by the band write, %s) ",
                       stale_round, 32 * stale_round, 32 * stale_round + 31, taken, stale_setting),
             $sformatf("delivered %0d cycles after the write at %0.1f ns was not frozen: ", stale_after, stale_time),
             $sformatf("the timing loop took freeze %0b with the delivery, partitions 3 to 0 took cfg_adapt %b ",
                       !stale_loop, stale_parts),
             "with its round_start"});
    end
    stale_round = -1;
  endfunction

  function automatic void stale_partition(input int index, input logic start, input logic enable);
    if (start === 1'b1 && stale_round >= 0 && !stale_seen[index]) begin
      stale_seen[index]  = 1'b1;
      stale_parts[index] = enable !== 1'b0;
      if (stale_seen == 4'hF)
        stale_judge();
    end
  endfunction

`ifdef BENCH_RTL_PROBES
  always @(posedge `PROBE_CORE_CLOCK) begin
    if (stale_probe) begin
      stale_edges++;
      if (adc_valid === 1'b1)
        stale_fed++;
      if (`PROBE_DELIVERY === 1'b1) begin
        if (stale_round >= 0)
          stale_judge();
        if (stale_limit >= 0 && 32 * stale_delivered < stale_limit) begin
          stale_round = stale_delivered;
          stale_after = stale_edges - stale_write_edge;
          stale_time  = $realtime;
          stale_loop  = `PROBE_LOOP_FREEZE !== 1'b1;
          stale_parts = '0;
          stale_seen  = '0;
        end
        stale_delivered++;
      end
      stale_partition(0, dut.u_eq0.round_start, dut.u_eq0.cfg_adapt);
      stale_partition(1, dut.u_eq1.round_start, dut.u_eq1.cfg_adapt);
      stale_partition(2, dut.u_eq2.round_start, dut.u_eq2.cfg_adapt);
      stale_partition(3, dut.u_eq3.round_start, dut.u_eq3.cfg_adapt);
    end
  end

  // Runs after the clock edge that changed the band, so a sample taken on
  // that edge is counted as taken by the write.
  always @(`PROBE_CTRL_BAND) begin
    if (stale_probe && stale_limit < 0) begin
      stale_limit      = stale_fed;
      stale_write_edge = stale_edges;
    end
  end
`endif

  task automatic short_guard_pass(input logic [15:0] guard, input logic [15:0] freeze = 16'd24,
                                  input bit resume = 1'b0, input bit half = 1'b0);
    logic [15:0] data;
    logic [1:0]  status;
    longint      write_edge;
    realtime     target;
    realtime     last_sample;
    real         period;
    int          samples;
    int          completing;    // samples after the window that complete the round open at the write
    int          fresh;         // samples after the window in rounds of their own
    int          symbols;
    int          delay;
    bit          band;

    band       = !ctrl_value[0];
    period     = ctrl_value[0] ? tp_period : plc_period;
    completing = half ? 16 : 0;
    samples    = 32 * GUARD_ROUNDS + completing;
    fresh      = resume ? 32 * RESUME_ROUNDS : 0;
    reg_write(REG_GUARD, guard);
    reg_write(REG_FREEZE, freeze);
    stale_setting = $sformatf("band write to band %0d with GUARD %0d, FREEZE %0d", band, guard, freeze);
    stale_fed       = 0;
    stale_limit     = -1;
    stale_delivered = 0;
    stale_checked   = 0;
    stale_adapted   = 0;
    stale_round     = -1;
    stale_probe     = RTL_PROBES;

    @(negedge ring_clk);
    write_edge = u_ring.edges + 4 + longint'($ceil(2.0 * samples * period / ring_period));
    target     = ring_edge_at(write_edge + 2);
    @(posedge core_clk);
    delay       = int'($floor((target - $realtime) / period)) - 2 * samples;
    last_sample = $realtime + real'(delay + 2 * samples) * period;
    burst_delay = delay;
    burst_left  = 2 * samples;

    ctrl_value = band ? (ctrl_value | CTRL_BAND) : (ctrl_value & ~CTRL_BAND);
    quiet_write = $sformatf("the band write to band %0d with GUARD %0d", band, guard);
    u_ring.send(1'b1, REG_CTRL, ctrl_value, write_edge);
    u_ring.wait_response(1'b1, REG_CTRL, data, status);
    quiet_from  = $realtime;
    quiet_first = -1.0;
    quiet_last  = -1.0;
    quiet_watch = 1'b1;
    symbols     = u_sink.accepted;
    expect_equal("status of a band write after the last sample", status, RING_OK);
    if (status === RING_OK)
      note_ctrl_write(ctrl_value);
    if (burst_left > 0)
      error("the band write was answered before its samples were fed");
    if (RTL_PROBES) begin
      $display("%t band write to band %0d with GUARD %0d, %0.1f cycles after the last sample", $realtime, band,
               guard, (ctrl_time - last_sample) / period);
      if (ctrl_time <= last_sample)
        error($sformatf("the band write took effect %0.1f ns before the last sample of the delivery",
                        last_sample - ctrl_time));
    end

    u_sink.order_restart = 1'b1;
    wait_status(STATUS_SELECT, {15'd0, band}, "the new source selected");
    core_band = band;

    // The window is over GUARD cycles after the poll that saw the new source.
    if (resume) begin
      core_cycles(int'(guard) + 16);
      burst_left = 2 * (completing + fresh);
      while (burst_left > 2 * (fresh - 32))
        @(negedge core_clk);
      quiet_watch = 1'b0;
      while (burst_left > 0)
        @(negedge core_clk);
      core_cycles(RESUME_DRAIN);
    end else begin
      core_cycles(QUIET_CYCLES);
    end
    quiet_watch = 1'b0;
    stale_probe = 1'b0;

    if (quiet_first < 0.0)
      $display("GUARD %0d, band %0d to %0d: sym_valid low after the answer%s", guard, !band, band,
               resume ? " until a round of new samples was fed" : "");
    else
      $display("GUARD %0d, band %0d to %0d: sym_valid high from %0.1f to %0.1f ns after the answer", guard, !band,
               band, quiet_first, quiet_last);
    expect_equal($sformatf("symbols after the %s", stale_setting), u_sink.accepted - symbols, fresh / 2);

    if (RTL_PROBES) begin
      if (stale_round >= 0)
        stale_judge();
      $display("%s: %0d of %0d stale rounds delivered after the write adapted", stale_setting, stale_adapted,
               stale_checked);
      expect_equal($sformatf("deliveries in the pass with the %s", stale_setting), stale_delivered,
                   (samples + completing + fresh) / 32);
      expect_equal($sformatf("samples at the pins in the pass with the %s", stale_setting), stale_fed,
                   samples + completing + fresh);
      if (stale_checked == 0)
        error($sformatf("no stale round was delivered after the %s", stale_setting));
    end
  endtask

  task automatic test_short_guard();
    logic [15:0] guards [3] = '{16'd16, 16'd40, 16'd0};

    accept_events("");
    start_traffic();
    u_sink.order_only    = 1'b1;
    u_sink.order_restart = 1'b1;
    foreach (guards[k]) begin
      short_guard_pass(guards[k]);
      short_guard_pass(guards[k]);
    end

    // stale rounds with adaptation on
    if (!probes_built())
      return;
    if (!ctrl_value[2])
      error("the stale round passes need adapt_en set");
    short_guard_pass(16'd16, 16'd0, 1'b1);
    short_guard_pass(16'd0, 16'd0, 1'b1);
    short_guard_pass(16'd16, 16'd0, 1'b1, 1'b1);
    short_guard_pass(16'd0, 16'd1, 1'b1);
  endtask

  // BRIDGE RESETS
  // A ring reset falls in the cycle in which the core side takes a
  // PROTO_DATA write, whose data would start a band switch and the filter
  // bank if it were taken as a CTRL write. A core reset falls while the ring
  // node's acknowledge of a read is high, and another one between two ring
  // edges while a request to node 3 waits in the pin registers.
  localparam logic [15:0] TAP_BEFORE  = 16'h1234;
  localparam logic [15:0] TAP_WRITTEN = 16'hA5B3;
  localparam logic [15:0] GUARD_WORD  = 16'h0155;

  task automatic test_bridge_resets();
    logic [15:0] data;
    logic [1:0]  status;
    int          waited;

    accept_events("");
    if (!probes_built())
      return;
    bridge_probe = 1'b1;

    // ring reset against the core side
    reg_write(REG_PROTO_ADDR, 16'h0005);
    reg_write(REG_PROTO_DATA, TAP_BEFORE);
    reg_write(REG_PROTO_ADDR, 16'h0005);
    u_ring.send(1'b1, REG_PROTO_DATA, TAP_WRITTEN);
    waited = 0;
    while (`PROBE_TAKE !== 1'b1 && waited < 400) begin
      @(negedge clk_plc);
      waited++;
    end
    if (waited >= 400)
      error("the core side never took the PROTO_DATA write");
    $display("%t rst_ring_n falls as the core side takes a PROTO_DATA write", $realtime);
    rst_ring_n = 1'b0;
    ring_quiet = 1'b1;
    u_ring.forget();
    ring_cycles(4);
    @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
    ring_quiet = 1'b0;
    ring_cycles(3);
    reg_check(REG_CTRL, 16'h0000, "CTRL after a ring reset cut a PROTO_DATA write");
    reg_check(REG_STATUS, 16'h0000, "STATUS after a ring reset cut a PROTO_DATA write");
    reg_read(REG_PROTO_ADDR, data);
    if (data != 16'h0005 && data != 16'h0006)
      error($sformatf("PROTO_ADDR is 0x%04h after a ring reset cut a PROTO_DATA write at 0x0005", data));
    reg_write(REG_PROTO_ADDR, 16'h0005);
    reg_check(REG_PROTO_DATA, data == 16'h0005 ? TAP_BEFORE : TAP_WRITTEN,
              "h[5] after a ring reset cut its write");

    // core reset while the ring node holds the acknowledge of a read
    reg_write(REG_GUARD, GUARD_WORD);
    u_ring.send(1'b0, REG_GUARD, '0);
    waited = 0;
    do begin
      @(posedge clk_ring);
      #10;
      waited++;
    end while (!(`PROBE_BRIDGE_REQ === 1'b1 && `PROBE_ACK_SEEN === 1'b1) && waited < 20);
    if (waited >= 20)
      error("the ring node never saw the acknowledge of the GUARD read");
    $display("%t rst_core_n falls while the ring node's acknowledge of a GUARD read is high", $realtime);
    core_reset_begin();
    u_ring.wait_response(1'b0, REG_GUARD, data, status);
    if (!(status === RING_IN_RESET || (status === RING_OK && data === GUARD_WORD)))
      error($sformatf("read of GUARD cut by a core reset answered status %0d with 0x%04h", status, data));
    ring_cycles(4);
    core_reset_end();

    // core reset between two ring edges with a request in the pin registers
    u_ring.send(1'b0, REG_ID, '0);
    $display("%t rst_core_n falls while a read of ID waits in the ring node's pin registers", $realtime);
    core_reset_begin();
    u_ring.wait_response(1'b0, REG_ID, data, status);
    if (!(status === RING_IN_RESET || (status === RING_OK && data === ID_VALUE)))
      error($sformatf("read of ID at a core reset answered status %0d with 0x%04h", status, data));
    ring_cycles(8);
    core_reset_end();

    bridge_probe = 1'b0;
    $display("bridge resets: %0d probe faults", bridge_faults);
  endtask

  // CLOCK STOP IN A PROTOTYPE ACCESS
  // clk_plc stops while the core side waits for the prototype memory, a ring
  // reset follows, and a read of GUARD is sent before the clock runs again.
  localparam logic [15:0] TAP_WORD = 16'hC3A6;

  task automatic test_proto_clock_stop();
    logic [15:0] data;
    logic [1:0]  status;
    longint      release_edge;
    int          waited;
    int          restart_ns;

    accept_events("");
    if (!probes_built())
      return;
    reg_write(REG_GUARD, GUARD_WORD);
    reg_write(REG_PROTO_ADDR, 16'h0005);
    reg_write(REG_PROTO_DATA, TAP_WORD);
    reg_write(REG_PROTO_ADDR, 16'h0005);
    reg_check(REG_PROTO_DATA, TAP_WORD, "h[5] before the clock stop");
    reg_write(REG_PROTO_ADDR, 16'h0005);

    // The clock stops in the wait for the memory, found by the probe.
    u_ring.send(1'b0, REG_PROTO_DATA, '0);
    waited = 0;
    while (`PROBE_PROTO_WAIT !== 1'b1 && waited < 400) begin
      @(negedge clk_plc);
      waited++;
    end
    if (waited >= 400)
      error("the core side never started the PROTO_DATA read");
    plc_stopped = 1'b1;
    $display("%t clk_plc stops while the core side waits for the prototype memory", $realtime);

    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_quiet = 1'b1;
    u_ring.forget();
    #200;
    rst_ring_n   = 1'b1;
    ring_quiet   = 1'b0;
    release_edge = u_ring.edges;
    u_ring.send(1'b0, REG_GUARD, '0, release_edge + 3);
    restart_ns = $urandom_range(800, 300);
    #(restart_ns * 1.0);
    plc_stopped = 1'b0;
    $display("%t clk_plc runs again, %0d ns after the read of GUARD was sent", $realtime, restart_ns);

    u_ring.wait_response(1'b0, REG_GUARD, data, status);
    $display("%t read of GUARD answered status %0d with 0x%04h", $realtime, status, data);
    if (status === RING_OK && data === TAP_WORD)
      error("the read of GUARD after the ring reset was answered with the prototype word of the cut access");
    else if (status === RING_OK)
      expect_equal("GUARD read after the ring reset", data, GUARD_WORD);
    else
      expect_equal("status of the GUARD read after the ring reset", status, RING_TIMEOUT);

    wait_served("the clock stop in a prototype access", 200);
    reg_check(REG_GUARD, GUARD_WORD, "GUARD after the clock stop in a prototype access");
  endtask

  // SHORT CORE RESET
  // A write of GUARD is taken on ring edge n and rst_core_n pulses low just
  // after it, so that the pulse can end before the ring node has seen it.
  // Each placement gives the fall after edge n, the low time and the phase
  // of clk_plc (edge n modulo 3, because three ring cycles are exactly 20
  // clk_plc cycles). A write answered with status 2 must not take effect.
  localparam logic [15:0] GUARD_RESET = 16'h0400;
  localparam logic [15:0] GUARD_SHORT = 16'h3000;

  int short_faults = '0;
  int short_refused = '0;

  task automatic short_reset_pass(input real fall, input real low, input int phase);
    logic [15:0] data;
    logic [1:0]  status;
    logic [1:0]  read_status;
    longint      write_edge;
    longint      read_edge;
    realtime     edge_time;
    int          latency;

    @(negedge clk_ring);
    write_edge = u_ring.edges + 2;
    while (write_edge % 3 != phase)
      write_edge++;
    edge_time = ring_edge_at(write_edge);
    fork
      u_ring.send(1'b1, REG_GUARD, GUARD_SHORT, write_edge);
      begin
        #(edge_time + fall - $realtime);
        rst_core_n = 1'b0;
        #(low);
        rst_core_n = 1'b1;
      end
    join
    u_ring.wait_response(1'b1, REG_GUARD, data, status);
    latency = u_ring.latency;

    // The node serves again from the fourth ring edge after the pulse.
    read_edge = write_edge + 8;
    if (read_edge < u_ring.edges + 2)
      read_edge = u_ring.edges + 2;
    u_ring.send(1'b0, REG_GUARD, '0, read_edge);
    u_ring.wait_response(1'b0, REG_GUARD, data, read_status);

    $display({$sformatf("%t GUARD write on edge %0d (phase %0d), rst_core_n low %0.1f ns after it for %0.1f ns: ",
                        $realtime, write_edge, phase, fall, low),
              $sformatf("status %0d after %0d edges, read on edge %0d gives 0x%04h with status %0d", status, latency,
                        read_edge, data, read_status)});
    expect_equal("status of the GUARD read after a short core reset", read_status, RING_OK);
    if (status === RING_IN_RESET) begin
      short_refused++;
      if (data !== GUARD_RESET) begin
        short_faults++;
        error({$sformatf("GUARD reads 0x%04h after its write of 0x%04h was answered with status 2 ", data, GUARD_SHORT),
               $sformatf("(rst_core_n low %0.1f ns after edge n for %0.1f ns, phase %0d)", fall, low, phase)});
      end
    end else if (status === RING_OK) begin
      if (data !== GUARD_RESET && data !== GUARD_SHORT)
        error($sformatf("GUARD reads 0x%04h after a write of 0x%04h done before or after a core reset", data,
                        GUARD_SHORT));
    end else begin
      error($sformatf("GUARD write cut by a short core reset answered status %0d", status));
    end

    if (data !== GUARD_RESET)
      reg_write(REG_GUARD, GUARD_RESET);
  endtask

  task automatic test_core_reset_short();
    real falls [6] = '{0.3, 12.0, 24.0, 36.0, 48.0, 58.6};
    real lows  [5] = '{3.7, 18.0, 33.0, 48.0, 57.8};
    int  placements;

    accept_events("");
    reg_check(REG_GUARD, GUARD_RESET, "GUARD before the short core resets");

    for (int phase = 0; phase < 3; phase++)
      short_reset_pass(4.9, 53.6, phase);
    placements = 3;

    // The pulse ends at most 77 ns after edge n.
    foreach (falls[f])
      foreach (lows[l])
        if (falls[f] + lows[l] <= 77.0) begin
          short_reset_pass(falls[f], lows[l], placements % 3);
          placements++;
        end

    $display("short core resets: %0d placements, %0d writes answered with status 2, %0d of them took effect",
             placements, short_refused, short_faults);
    if (short_refused == 0)
      error("no GUARD write was answered with status 2, so the short core resets missed the write");
  endtask

  // DOUBLE PROTOTYPE WRITE
  // A write A of PROTO_DATA is raised to the core side and clk_plc stops
  // right after the first stage of the bridge's request synchronizer has
  // taken it, so A times out. A ring reset follows, then a write B of
  // PROTO_DATA on the third ring edge after it, and clk_plc runs again
  // shortly before the node raises B. A may land at most once and B exactly
  // once, and PROTO_ADDR must move on by the words written.
  localparam logic [15:0] PROTO_BASE = 16'h00B0;
  localparam logic [15:0] WORD_A     = 16'hA01C;
  localparam logic [15:0] WORD_B     = 16'hB01C;
  localparam int          DOUBLE_PASSES = 4;

  task automatic double_write_pass(input int pass);
    logic [15:0] known [4];
    logic [15:0] words [4];
    logic [15:0] data;
    logic [15:0] address;
    logic [1:0]  status;
    logic [1:0]  status_b;
    longint      write_edge;
    longint      release_edge;
    realtime     stop_time;
    realtime     reset_fall;
    realtime     restart_time;
    realtime     first_edge;
    real         reset_delay;
    real         reset_low;
    real         restart_lead;
    int          latency_b;
    int          count_a;
    int          count_b;
    int          changed;

    // known words
    reg_write(REG_PROTO_ADDR, PROTO_BASE);
    foreach (known[k]) begin
      known[k] = 16'h5000 | 16'(pass << 8) | 16'(k);
      reg_write(REG_PROTO_DATA, known[k]);
    end
    reg_write(REG_PROTO_ADDR, PROTO_BASE);

    // write A and the clock stop
    @(negedge clk_ring);
    write_edge = u_ring.edges + 2 + $urandom_range(2);
    fork
      u_ring.send(1'b1, REG_PROTO_DATA, WORD_A, write_edge);
      begin
        wait (u_ring.edges == write_edge + 2);
        @(posedge clk_plc);
        plc_stopped = 1'b1;
        stop_time   = $realtime;
      end
    join
    $display("%t pass %0d: write A of 0x%04h taken on edge %0d, clk_plc stops after rising %0.2f ns after edge %0d",
             $realtime, pass, WORD_A, write_edge, stop_time - ring_edge_at(write_edge + 2), write_edge + 2);
    u_ring.wait_response(1'b1, REG_PROTO_DATA, data, status);
    $display("%t pass %0d: write A answered status %0d after %0d edges", $realtime, pass, status, u_ring.latency);
    expect_equal("status of write A with clk_plc stopped", status, RING_TIMEOUT);
    if (u_ring.latency < 64 || u_ring.latency > 67)
      error($sformatf("write A timed out after %0d ring edges, not 66", u_ring.latency));

    // ring reset
    reset_delay = real'($urandom_range(3000, 1000)) / 10.0;
    reset_low   = real'($urandom_range(3000, 2000)) / 10.0;
    #(reset_delay);
    rst_ring_n = 1'b0;
    reset_fall = $realtime;
    ring_quiet = 1'b1;
    u_ring.forget();
    #(reset_low);

    // The rise is kept 1 ns clear of a ring edge, so that edge R is plain.
    while ($realtime - ring_edge_time < 1.0 || ring_edge_time + ring_period - $realtime < 1.0)
      #1;
    rst_ring_n   = 1'b1;
    ring_quiet   = 1'b0;
    release_edge = u_ring.edges;
    $display("%t pass %0d: rst_ring_n low for %0.1f ns from %0.1f ns after the answer was seen, edge R is %0d",
             $realtime, pass, $realtime - reset_fall, reset_delay, release_edge);

    // write B and the clock restart
    // clk_plc rises half a period after it is let go, less than one period
    // before edge R + 5, when the node loads the fields of B.
    restart_lead = real'($urandom_range(112, 95)) / 10.0;
    restart_time = ring_edge_at(release_edge + 5) - restart_lead;
    u_ring.send(1'b1, REG_PROTO_DATA, WORD_B, release_edge + 3);
    #(restart_time - $realtime);
    plc_stopped = 1'b0;
    @(posedge clk_plc);
    first_edge = $realtime;
    $display({$sformatf("%t pass %0d: write B of 0x%04h taken on edge R + 3, ", $realtime, pass, WORD_B),
              $sformatf("clk_plc let go %0.2f ns and rising %0.2f ns before edge R + 5", restart_lead,
                        ring_edge_at(release_edge + 5) - first_edge)});
    u_ring.wait_response(1'b1, REG_PROTO_DATA, data, status_b);
    latency_b = u_ring.latency;

    // read back
    wait_served("a ring reset with clk_plc stopped", 200);
    reg_read(REG_PROTO_ADDR, address);
    reg_write(REG_PROTO_ADDR, PROTO_BASE);
    foreach (words[k])
      reg_read(REG_PROTO_DATA, words[k]);
    $display("%t pass %0d: write B answered status %0d after %0d edges, PROTO_ADDR 0x%04h, words %h %h %h %h",
             $realtime, pass, status_b, latency_b, address, words[0], words[1], words[2], words[3]);

    count_a = 0;
    count_b = 0;
    changed = 0;
    foreach (words[k]) begin
      if (words[k] === WORD_A)
        count_a++;
      if (words[k] === WORD_B)
        count_b++;
      if (words[k] !== known[k]) begin
        changed++;
        if (words[k] !== WORD_A && words[k] !== WORD_B)
          error($sformatf("h[0x%03h] is 0x%04h, neither its old value 0x%04h nor write A or B", PROTO_BASE + k,
                          words[k], known[k]));
        if (k >= changed)
          error($sformatf("h[0x%03h] changed although a word before it did not", PROTO_BASE + k));
      end
    end

    if (status_b === RING_OK) begin
      if (count_b != 1)
        error($sformatf("write B answered with status 0 landed in %0d words", count_b));
    end else if (status_b === RING_TIMEOUT) begin
      if (count_b > 1)
        error($sformatf("write B answered with status 3 landed in %0d words", count_b));
    end else begin
      error($sformatf("write B after the ring reset answered status %0d", status_b));
    end
    if (count_a > 1)
      error($sformatf("write A landed in %0d words", count_a));
    expect_equal("PROTO_ADDR after writes A and B", address, PROTO_BASE + 16'(changed));
  endtask

  task automatic test_proto_double_write();
    accept_events("");
    plc_any_phase = 1'b1;
    for (int pass = 0; pass < DOUBLE_PASSES; pass++)
      double_write_pass(pass);
  endtask

  task automatic test_registers();
    logic [15:0] data;
    logic [1:0]  status;
    logic [9:0]  unknown [6] = '{10'h00D, 10'h00F, 10'h012, 10'h020, 10'h100, 10'h3FF};

    accept_events("");

    // reset values, taken before configure() by the caller
    // access rules
    foreach (unknown[k]) begin
      reg_write(unknown[k], 16'h1234, RING_REJECTED);
      reg_read(unknown[k], data, RING_REJECTED);
    end
    reg_write(REG_ID, 16'h0000, RING_REJECTED);
    reg_write(REG_STATUS, 16'h0000, RING_REJECTED);
    reg_write(REG_FIFO_DROPS, 16'h0000, RING_REJECTED);
    reg_write(REG_SLIP_DROPS, 16'h0000, RING_REJECTED);
    reg_write(REG_IDLE_ROUNDS, 16'h0000, RING_REJECTED);
    reg_check(REG_ID, ID_VALUE, "ID after a write");

    reg_write(REG_CTRL, 16'hFFF8);
    reg_check(REG_CTRL, 16'h0000, "CTRL unused bits");
    reg_write(REG_STEP_FF, 16'hFFF3);
    reg_check(REG_STEP_FF, 16'h0003, "STEP_FF unused bits");
    reg_write(REG_STEP_FB, 16'hFFF5);
    reg_check(REG_STEP_FB, 16'h0005, "STEP_FB unused bits");
    reg_write(REG_PROTO_ADDR, 16'hFFFF);
    reg_check(REG_PROTO_ADDR, 16'h01FF, "PROTO_ADDR unused bits");
    reg_write(REG_FREEZE, 16'h0033);
    reg_check(REG_FREEZE, 16'h0033, "FREEZE");
    reg_write(REG_FREEZE, 16'h0018);
    reg_write(REG_STEP_FF, 16'h0008);
    reg_write(REG_STEP_FB, 16'h0008);

    // one access at a time
    u_ring.send(1'b0, REG_ID, '0);
    u_ring.send(1'b0, REG_GUARD, '0);
    u_ring.wait_response(1'b0, REG_GUARD, data, status);
    expect_equal("status of a request behind another", status, RING_REJECTED);
    expect_at_once("request behind another");
    u_ring.wait_response(1'b0, REG_ID, data, status);
    expect_equal("status of the first of two requests", status, RING_OK);
    expect_equal("ID", data, ID_VALUE);

    // passing traffic around a waiting answer
    u_ring.send(1'b0, REG_ID, '0);
    u_ring.pass_burst(12);
    u_ring.wait_response(1'b0, REG_ID, data, status);
    expect_equal("ID read across passing traffic", data, ID_VALUE);
    if (u_ring.latency < 12)
      error($sformatf("answer after %0d edges, inside a burst of 12 passing packets", u_ring.latency));

    // Band 1 is read back. Band 0 is proven by the symbols.
    configure(1'b1, 1'b1);

    start_traffic();
    feed_until(case_samples / 2);
    reg_write(REG_PROTO_ADDR, 16'h0080);
    reg_write(REG_PROTO_DATA, ~proto_mem[128][15:0], RING_REJECTED);
    reg_read(REG_PROTO_DATA, data, RING_REJECTED);
    reg_check(REG_PROTO_ADDR, 16'h0080, "PROTO_ADDR after rejected accesses");
    feed_until(case_samples);
    drain(case_symbols);
    core_cycles(512);
    check_counters();

    ctrl_value = '0;
    reg_write(REG_CTRL, ctrl_value);
    wait_status(STATUS_RUNNING, '0, "the filter bank halted");
    reg_write(REG_PROTO_ADDR, 16'h0080);
    reg_check(REG_PROTO_DATA, proto_mem[128][15:0], "h[128] after a rejected write");
    reg_check(REG_PROTO_ADDR, 16'h0081, "PROTO_ADDR after a read");
  endtask

  task automatic check_reset_values();
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_CTRL, 16'h0000, "CTRL after reset");
    reg_check(REG_STATUS, 16'h0000, "STATUS after reset");
    reg_check(REG_GUARD, 16'h0400, "GUARD after reset");
    reg_check(REG_FREEZE, 16'h0018, "FREEZE after reset");
    reg_check(REG_STEP_FF, 16'h0008, "STEP_FF after reset");
    reg_check(REG_STEP_FB, 16'h0008, "STEP_FB after reset");
    reg_check(REG_TAP_CLEAR, 16'h0000, "TAP_CLEAR read");
    reg_check(REG_FIFO_DROPS, 16'h0000, "FIFO_DROPS after reset");
    reg_check(REG_SLIP_DROPS, 16'h0000, "SLIP_DROPS after reset");
    reg_check(REG_IDLE_ROUNDS, 16'h0000, "IDLE_ROUNDS after reset");
    reg_check(REG_PROTO_ADDR, 16'h0000, "PROTO_ADDR after reset");
  endtask

  // BENCH CONTROL
  real watchdog_us = 20000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    error($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish();
  end

  function automatic void finish();
    int total;
    check_band_select();
    total = errors + u_sink.errors + u_ring.errors;
    $display("run %s: %0d symbols checked, %0d ring accesses, %0.1f us, %0d errors",
             test_name, u_sink.accepted, u_ring.accesses, $realtime / 1000.0, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("guard_margin=%d", guard_margin));
    verbose = $test$plusargs("verbose");
    bad_band_select = $test$plusargs("bad_band_select");
    if ($value$plusargs("errors_shown=%d", errors_shown)) begin
      u_sink.shown = errors_shown;
      u_ring.shown = errors_shown;
    end

    // scan mode is static, so it is set before the first clock edge
    scan_mode  = test_name == "scan_capture";
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    load_case(case_name);
    power_up();

    if (test_name == "registers") begin
      check_reset_values();
      test_registers();
      finish();
    end

    case (test_name)
      "band_traffic", "bridge_resets", "proto_clock_stop", "core_reset_short", "proto_double_write": ;
      default: configure(1'b0, test_name == "band_switch" || test_name == "short_guard");
    endcase
    case (test_name)
      "workload":         test_workload();
      "ready_random":     test_ready_random();
      "band_switch":      test_band_switch();
      "slip_slow":        test_slip();
      "slip_fast":        test_slip();
      "tones":            test_plain();
      "scan_capture":     test_scan_capture();
      "tap_clear":        test_tap_clear();
      "core_reset":       test_core_reset();
      "ring_reset":       test_ring_reset();
      "ring_timeout":     test_ring_timeout();
      "band_traffic":     test_band_traffic();
      "round_spacing":    test_round_spacing();
      "adapt_enable":     test_adapt_enable();
      "short_guard":      test_short_guard();
      "bridge_resets":    test_bridge_resets();
      "proto_clock_stop": test_proto_clock_stop();
      "core_reset_short": test_core_reset_short();
      "proto_double_write": test_proto_double_write();
      default:            error({"unknown run ", test_name});
    endcase
    finish();
  end

endmodule
