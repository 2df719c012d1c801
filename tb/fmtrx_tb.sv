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

  initial begin
    void'($value$plusargs("period_ns=%f", plc_period));
    #0.9;
    forever begin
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
    end else if (adc_phase && adc_next < adc_stop) begin
      adc_valid  = 1'b1;
      adc_sample = adc_mem[adc_next][11:0];
      adc_next++;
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

  task automatic band_switch(input bit ready_low, input int position_given);
    realtime     answered;
    realtime     selected;
    real         period;
    logic [15:0] drops_before;
    logic [15:0] drops_after;
    bit          band;
    int          position;
    int          delivered;

    band = !ctrl_value[0];
    core_cycles(DRAIN_CYCLES);
    reg_read(REG_FIFO_DROPS, drops_before);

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
    reg_write(REG_CTRL, ctrl_value);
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

    configure(1'b0, test_name == "band_switch");
    case (test_name)
      "workload":     test_workload();
      "ready_random": test_ready_random();
      "band_switch":  test_band_switch();
      "slip_slow":    test_slip();
      "slip_fast":    test_slip();
      "tones":        test_plain();
      "scan_capture": test_plain();
      "tap_clear":    test_tap_clear();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "ring_timeout": test_ring_timeout();
      default:        error({"unknown run ", test_name});
    endcase
    finish();
  end

endmodule
