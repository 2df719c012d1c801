`timescale 1ns / 1ps

module band_switch_tb;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_GUARD = 10'h003;
  localparam logic [9:0] REG_FREEZE = 10'h004;
  localparam logic [9:0] REG_PROTO_ADDR = 10'h010;
  localparam logic [9:0] REG_PROTO_DATA = 10'h011;
  localparam logic [15:0] CTRL_RUN = 16'h0002;
  localparam logic [15:0] STATUS_SELECT = 16'h0001;
  localparam logic [15:0] STATUS_CLEARING = 16'h0004;

  localparam real PLC_PERIOD = 7.5;
  localparam real TP_PERIOD = 14.153;
  localparam real RING_PERIOD = 50.0;
  localparam real POWER_UP_RESET = 200.0;
  localparam real PHASE_LIMIT = 3.75;
  localparam int  GUARD = 96;                // short window, so that many switches fit in the run
  localparam int  FREEZE = 1;
  localparam int  ANSWER_MARGIN = 64;        // new-clock cycles, more than the band write's answer path
  localparam int  ADC_DEPTH = 1 << 16;

  int    switches = 200;
  int    lead_samples = 1024;                // first stream, past the filter bank's fill
  int    gap_ns = 1500;                      // longest random wait before a band write
  int    watchdog_us = 5000;
  string adc_file = "tests/cases/band_switch/adc.hex";
  string proto_file = "tests/cases/band_switch/proto.hex";
  string symbols_file = "";
  string reference_file = "";

  // SEEDS
  // Every draw that shapes the stimulus comes from plan_seed, so the RTL and the netlist run the same plan
  // for the same +seed. The simulator's own seed would give a different stream to each design.
  integer plan_seed = 1;
  integer traffic_seed = 1;

  function automatic int draw(input int range);
    return int'({1'b0, 31'($random(plan_seed))} % range);
  endfunction

  // CLOCKS
  logic clk_plc = 1'b0;
  logic clk_tp = 1'b0;
  logic clk_ring = 1'b0;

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

  band_select_check u_select_check (
    .clk    (clk_plc),
    .rst_n  (rst_core_n),
    .select (`SELECT_NET)
  );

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

  // TEST DATA
  logic [12:0] adc_mem [ADC_DEPTH];
  logic [16:0] proto_mem [256];
  int          adc_length;

  task automatic load_data();
    for (int k = 0; k < ADC_DEPTH; k++)
      adc_mem[k] = '1;
    $readmemh(adc_file, adc_mem);
    adc_length = 0;
    while (adc_length < ADC_DEPTH && !adc_mem[adc_length][12])
      adc_length++;
    for (int k = 0; k < 256; k++)
      proto_mem[k] = '1;
    $readmemh(proto_file, proto_mem);
    if (adc_length < 1024 || proto_mem[255][16]) begin
      $display("BAND SWITCH FAIL: %0d samples in %s, prototype %s incomplete", adc_length, adc_file, proto_file);
      $fatal(1, "no test data");
    end
  endtask

  // TRAFFIC
  // The front end and the demapper act at the falling edge of clk_core, away from the design's rising
  // edge. The front end sends the case's samples in order, on alternate cycles, while feed_left counts
  // down, and random samples while garbage lasts. The demapper takes symbols at random until the
  // stream's limit, then holds sym_ready low.
  int   feed_left;
  int   feed_next;
  real  garbage_until;
  int   take_limit;
  int   taken;

  initial begin
    adc_valid = 1'b0;
    adc_sample = '0;
    sym_ready = 1'b0;
  end

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && adc_valid === 1'b0 && feed_left > 0) begin
      adc_valid <= 1'b1;
      adc_sample <= adc_mem[feed_next % adc_length][11:0];
      feed_next++;
      feed_left--;
    end else begin
      adc_valid <= rst_core_n === 1'b1 && adc_valid === 1'b0 && $realtime < garbage_until;
      adc_sample <= 12'($random(traffic_seed));
    end
    sym_ready <= taken < take_limit && {1'b0, 31'($random(traffic_seed))} % 10 < 8;
  end

  // SYMBOLS
  // A transfer is a rising edge with sym_valid and sym_ready high. Within a stream the subchannels follow
  // each other, so a lost or repeated symbol breaks the order. A switch starts a new stream.
  int          symbols;
  int          symbols_unknown;
  int          order_breaks;
  int          hold_breaks;
  int          window_valid;
  bit          window_quiet;
  int          streams;
  logic [3:0]  last_index;
  logic        last_waiting;
  logic [27:0] last_value;
  int          seen_stream [$];
  int          seen_position [$];
  logic [27:0] seen_value [$];

  always @(posedge clk_core) begin
    if (measuring && rst_core_n) begin
      if ($isunknown(sym_valid)) error("sym_valid is X");
      if (window_quiet && sym_valid === 1'b1) window_valid++;
      if (last_waiting && sym_valid === 1'b1 && {sym_index, sym_i, sym_q} !== last_value) hold_breaks++;
      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        symbols++;
        if ($isunknown({sym_index, sym_i, sym_q})) symbols_unknown++;
        if (taken == 0 ? sym_index !== 4'd0 : sym_index !== last_index + 4'd1) order_breaks++;
        last_index = sym_index;
        seen_stream.push_back(streams);
        seen_position.push_back(taken);
        seen_value.push_back({sym_index, sym_i, sym_q});
        taken++;
      end
      last_waiting = sym_valid === 1'b1 && sym_ready !== 1'b1;
      last_value = {sym_index, sym_i, sym_q};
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

  // Band 1 gets the prototype at three quarters of its gain, so a frame filtered with the wrong band
  // gives other symbols.
  task automatic load_prototype(input bit band);
    logic [15:0] tap;
    write_register(REG_PROTO_ADDR, {7'd0, band, 8'd0});
    for (int n = 0; n < 256; n++) begin
      tap = proto_mem[n][15:0];
      if (band) tap = 16'(($signed(tap) * 3) >>> 2);
      write_register(REG_PROTO_DATA, tap);
    end
  endtask

  // SYMBOL VALUES
  // Adaptation stays off, so the taps and the timing loop keep their start values, and frames and rounds
  // follow the count of accepted samples. The symbols of a stream are then set by the samples taken and
  // the band that each frame was filtered in, not by cycle timing. Both are made exact at every switch.
  // The feed stops at least SETTLE cycles before the band write, so each frame has sampled its band and
  // issued its round start, and the symbols still in the partitions leave inside the window, where the
  // flush discards them. The demapper takes a drawn count and then holds sym_ready low, so the flush
  // meets a waiting symbol and no transfer depends on the cycle the write lands in. Samples go in again
  // only after the window has surely ended, and the random ones sent inside it must be ignored.
  // Synchronizer latency at random phase then moves only the time of a transfer, so every symbol must
  // equal, by stream and position, the one of the same plan on the RTL, and every stream must deliver
  // exactly its drawn count.
  localparam int SETTLE = 170;               // from the last sample to the band write, in clk_core cycles

  int reference_symbols;
  int compared;
  int mismatches;
  int count_differences;

  task automatic compare_with_reference();
    int          file;
    int          stream;
    int          position;
    logic [27:0] value;
    logic [27:0] reference [longint];
    int          reference_count [int];
    int          own_count [int];
    int          shown;

    file = $fopen(reference_file, "r");
    if (file == 0) begin
      error({"cannot read the reference ", reference_file});
      return;
    end
    while ($fscanf(file, "%d %d %h\n", stream, position, value) == 3) begin
      reference[{32'(stream), 32'(position)}] = value;
      reference_count[stream] = reference_count.exists(stream) ? reference_count[stream] + 1 : 1;
      reference_symbols++;
    end
    $fclose(file);
    if (reference_symbols == 0) error({"no symbol in the reference ", reference_file});

    shown = 0;
    foreach (seen_value[k]) begin
      own_count[seen_stream[k]] = own_count.exists(seen_stream[k]) ? own_count[seen_stream[k]] + 1 : 1;
      if (!reference.exists({32'(seen_stream[k]), 32'(seen_position[k])})) continue;
      value = reference[{32'(seen_stream[k]), 32'(seen_position[k])}];
      compared++;
      if (seen_value[k] !== value || $isunknown(value)) begin
        mismatches++;
        if (shown++ < 10)
          $display("stream %0d symbol %0d: index %0d i %0d q %0d, reference index %0d i %0d q %0d",
                   seen_stream[k], seen_position[k], seen_value[k][27:24], $signed(seen_value[k][23:12]),
                   $signed(seen_value[k][11:0]), value[27:24], $signed(value[23:12]), $signed(value[11:0]));
      end
    end
    for (int stream_number = 0; stream_number <= streams; stream_number++) begin
      int own;
      int theirs;
      own = own_count.exists(stream_number) ? own_count[stream_number] : 0;
      theirs = reference_count.exists(stream_number) ? reference_count[stream_number] : 0;
      if (own != theirs) begin
        count_differences++;
        if (count_differences <= 10)
          $display("stream %0d: %0d symbols, reference %0d", stream_number, own, theirs);
      end
    end
  endtask

  task automatic write_symbols();
    int file;
    file = $fopen(symbols_file, "w");
    if (file == 0) begin
      error({"cannot write ", symbols_file});
      return;
    end
    foreach (seen_value[k])
      $fwrite(file, "%0d %0d %h\n", seen_stream[k], seen_position[k], seen_value[k]);
    $fclose(file);
  endtask

  // SEQUENCE
  int   plc_switches;
  int   tp_switches;
  int   limits_missed;

  // Feeds one stream and lets the demapper take its drawn count.
  task automatic run_stream(input int samples, input int limit);
    int waited;
    take_limit = limit;
    feed_left = samples;
    while (feed_left > 0) @(negedge clk_core);
    repeat (SETTLE + draw(90)) @(negedge clk_core);
    waited = 0;
    while (taken < limit && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (taken < limit) begin
      limits_missed++;
      error($sformatf("stream %0d delivered %0d of %0d symbols", streams, taken, limit));
    end
  endtask

  initial begin
    logic [1:0]  status;
    logic [15:0] value;
    bit          band;
    real         plc_offset;
    real         tp_offset;
    real         ring_offset;
    real         answered;
    real         period;
    int          samples;
    int          limit;
    int          polls;

    void'($value$plusargs("seed=%d", plan_seed));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("lead_samples=%d", lead_samples));
    void'($value$plusargs("gap_ns=%d", gap_ns));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("adc=%s", adc_file));
    void'($value$plusargs("proto=%s", proto_file));
    void'($value$plusargs("symbols=%s", symbols_file));
    void'($value$plusargs("reference=%s", reference_file));
    $display("plan seed %0d", plan_seed);
    traffic_seed = plan_seed + 7919;
    load_data();

    plc_offset = 0.1 + draw(7400) / 1000.0;
    tp_offset = 0.1 + draw(14000) / 1000.0;
    ring_offset = 0.1 + draw(49000) / 1000.0;
    $display("clock offsets %.3f %.3f %.3f ns", plc_offset, tp_offset, ring_offset);
    fork
      begin #(plc_offset); forever #(PLC_PERIOD / 2.0) clk_plc = !clk_plc; end
      begin #(tp_offset); forever #(TP_PERIOD / 2.0) clk_tp = !clk_tp; end
      begin #(ring_offset); forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring; end
      begin
        #(watchdog_us * 1000.0);
        $display("BAND SWITCH FAIL: watchdog after %0d us", watchdog_us);
        $fatal(1, "watchdog");
      end
    join_none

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
    polls = 0;
    do begin
      ring_access(1'b0, REG_ID, 16'd0, status, value);
    end while (status !== 2'd0 && ++polls < 100);
    do begin
      read_register(REG_STATUS, value);
    end while ((value & STATUS_CLEARING) && ++polls < 200);

    write_register(REG_GUARD, 16'(GUARD));
    write_register(REG_FREEZE, 16'(FREEZE));
    load_prototype(1'b0);
    load_prototype(1'b1);
    write_register(REG_CTRL, CTRL_RUN);
    $display("prototypes loaded at %.1f us", $realtime / 1000.0);

    // Each stream may take every symbol but those of its last round, which the flush can catch.
    band = 1'b0;
    for (int switch_count = 0; switch_count <= switches; switch_count++) begin
      samples = switch_count == 0 ? lead_samples : 48 + draw(193);
      limit = 16 * (samples / 32 - 1);
      limit = limit / 2 + draw(limit - limit / 2 + 1);
      run_stream(samples, limit);
      if (switch_count == switches) break;
      if (switch_count % 50 == 0)
        $display("switch %0d at %.1f us, %0d symbols", switch_count, $realtime / 1000.0, symbols);

      #(draw(gap_ns * 1000) / 1000.0);
      band = !band;
      ring_access(1'b1, REG_CTRL, CTRL_RUN | 16'(band), status, value);
      if (status !== 2'd0) error($sformatf("band write answered with status %b", status));
      answered = $realtime;
      window_quiet = 1'b1;
      if (band) tp_switches++; else plc_switches++;

      // Random samples while the window surely lasts, none at its end, the next stream once it is over.
      period = band ? TP_PERIOD : PLC_PERIOD;
      garbage_until = answered + (GUARD - ANSWER_MARGIN) * period;
      polls = 0;
      do begin
        read_register(REG_STATUS, value);
      end while ((value & STATUS_SELECT) != 16'(band) && ++polls < 100);
      if ((value & STATUS_SELECT) != 16'(band)) error("select_active never showed the new band");
      repeat (GUARD + 16) @(negedge clk_core);
      window_quiet = 1'b0;
      streams++;
      taken = 0;
    end

    // last window
    repeat (4) @(negedge clk_ring);
    measuring = 1'b0;

    if (symbols_file != "") write_symbols();
    if (reference_file != "") compare_with_reference();
    u_select_check.report();

    $display("FIGURE switches %0d (%0d to clk_tp, %0d to clk_plc), samples %0d, %.1f us simulated",
             plc_switches + tp_switches, tp_switches, plc_switches, feed_next, $realtime / 1000.0);
    $display("FIGURE clk_core edges %0d, shortest high %.3f ns at %.3f ns, shortest low %.3f ns at %.3f ns, longest low %.3f ns",
             edges, shortest_high, shortest_high_at, shortest_low, shortest_low_at, longest_low);
    $display("FIGURE symbols %0d in %0d streams, %0d with an unknown value, %0d breaks of the subchannel order, %0d of the hold",
             symbols, streams + 1, symbols_unknown, order_breaks, hold_breaks);
    if (reference_file != "")
      $display("FIGURE values %0d symbols compared with the reference (%0d there), %0d differ, %0d streams of another length",
               compared, reference_symbols, mismatches, count_differences);
    if (short_phases) error($sformatf("%0d phases shorter than %.2f ns", short_phases, PHASE_LIMIT));
    if (order_breaks) error($sformatf("%0d breaks of the subchannel order", order_breaks));
    if (hold_breaks) error($sformatf("%0d waiting symbols changed", hold_breaks));
    if (symbols_unknown) error($sformatf("%0d symbols with an unknown value", symbols_unknown));
    if (window_valid) error($sformatf("sym_valid high in %0d cycles inside a window", window_valid));
    if (mismatches) error($sformatf("%0d symbols differ from the reference", mismatches));
    if (count_differences) error($sformatf("%0d streams differ in length from the reference", count_differences));
    if (reference_file != "" && compared != symbols)
      error($sformatf("%0d of %0d symbols compared", compared, symbols));
    if (u_select_check.changes != plc_switches + tp_switches || u_select_check.early_changes)
      error($sformatf("band select: %0d changes for %0d switches, %0d too soon", u_select_check.changes,
                      plc_switches + tp_switches, u_select_check.early_changes));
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
