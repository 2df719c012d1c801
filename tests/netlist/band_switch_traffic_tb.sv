`timescale 1ns / 1ps

module band_switch_traffic_tb;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_GUARD = 10'h003;
  localparam logic [9:0] REG_FREEZE = 10'h004;
  localparam logic [9:0] REG_FIFO_DROPS = 10'h00A;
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
  localparam real GAP_LOW = 10.0;            // rising edges more than twice this apart frame the switch gap
  localparam int  GUARD = 96;
  localparam int  FREEZE = 1;
  localparam int  HONOURED_EDGE = GUARD + 3; // new-clock edge from which adc_valid counts again
  localparam int  FLUSH_EDGES = 3;           // transfers after the window opens, on the old clock
  localparam int  ADC_DEPTH = 1 << 16;

  int    switches = 200;
  int    lead_samples = 1024;                // first stream, past the filter bank's fill
  int    gap_ns = 1500;                      // longest random wait before a band write
  int    watchdog_us = 8000;
  string adc_file = "tests/cases/band_switch/adc.hex";
  string proto_file = "tests/cases/band_switch/proto.hex";
  string symbols_file = "";
  string plan_file = "";                     // traffic: the inputs of every cycle, for the replay
  string replay_file = "";                   // replay: the plan of a traffic run

  // SEEDS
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

  // PROBES
  // The script names each net in the netlist by the cell or register that drives or uses it. The front end
  // and the demapper act on the clock pins of the port registers, because the port timing counts from
  // there and the tree's insertion delay can pass half a clk_plc period. The window register shows the
  // cycle in which the band write landed, which the replay needs.
  wire clk_core = `CLOCK_MUX_OUTPUT;
  wire clk_front = `FRONT_CLOCK;
  wire clk_merge = `MERGE_CLOCK;
  wire window = `WINDOW_NET;

  band_select_check u_select_check (
    .clk    (clk_plc),
    .rst_n  (rst_core_n),
    .select (`SELECT_NET)
  );

  int   errors;

  // Only the first 20 errors are shown, but the summaries at the end always are.
  function automatic void error(input string text, input bit always_shown = 1'b0);
    errors++;
    if (errors <= 20 || always_shown)
      $display("ERROR %.3f ns: %s", $realtime, text);
  endfunction

  // PHASES
  real  last_edge;
  real  shortest_high = 1.0e9;
  real  shortest_low = 1.0e9;
  real  longest_low;
  real  shortest_high_at;
  real  shortest_low_at;
  int   short_phases;
  int   edges;
  bit   measuring;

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
      $display("BAND SWITCH TRAFFIC FAIL: %0d samples in %s, prototype %s incomplete", adc_length, adc_file, proto_file);
      $fatal(1, "no test data");
    end
  endtask

  // REPLAY PLAN
  // A stream's plan holds the inputs of each front clock edge ({sym_ready, adc_valid, adc_sample}, lines
  // "0 value 0") and the edge after which its window opened (line "1 edge 0"). Each stream but the first
  // starts with a line "2 0 0" on the second edge of the new clock after a switch, and its last edges are
  // those of the flush.
  int          plan_handle;
  bit          recording;
  int          recorded;
  int          record_stop;
  bit          record_next;
  logic [13:0] replay_input [$][$];
  int          replay_opened [$];

  task automatic read_plan();
    int          file;
    int          kind;
    int          value;
    int          unused;
    logic [13:0] inputs [$];
    file = $fopen(replay_file, "r");
    if (file == 0) begin
      $display("BAND SWITCH TRAFFIC FAIL: cannot read the plan %s", replay_file);
      $fatal(1, "no plan");
    end
    while ($fscanf(file, "%d %h %d\n", kind, value, unused) == 3) begin
      if (kind == 0) begin
        inputs.push_back(14'(value));
      end else if (kind == 1) begin
        replay_opened.push_back(value);
      end else begin
        replay_input.push_back(inputs);
        inputs.delete();
      end
    end
    $fclose(file);
    replay_input.push_back(inputs);
    if (replay_input.size() != replay_opened.size() + 1) begin
      $display("BAND SWITCH TRAFFIC FAIL: %0d streams and %0d writes in the plan %s", replay_input.size(),
               replay_opened.size(), replay_file);
      $fatal(1, "broken plan");
    end
  endtask

  // FRONT END
  // Samples go out on alternate cycles of the front clock while feed_on is set, the case's samples in
  // order, through every band write and window. A sample captured at an edge is taken when the window
  // register is still low after that edge. A window closes on the edge that the interface specification
  // gives, counted from the first edge of the new clock after the gap.
  bit          feed_on;
  int          feed_next;
  int          front_edges;
  bit          captured;
  int          taken;
  int          taken_in_stream;
  int          ignored;
  bit          window_front;
  int          window_opened_edge;
  real         front_last_edge;
  int          new_clock_edges;
  int          honoured_wrong;

  initial begin
    adc_valid = 1'b0;
    adc_sample = '0;
    sym_ready = 1'b0;
  end

  always @(posedge clk_front) begin
    front_edges++;
    if ($realtime - front_last_edge > 2.0 * GAP_LOW) new_clock_edges = 0;
    new_clock_edges++;
    front_last_edge = $realtime;
    captured = adc_valid === 1'b1 && rst_core_n === 1'b1;
    if (record_next && new_clock_edges == 2) begin
      record_next = 1'b0;
      recording = 1'b1;
      recorded = 0;
      record_stop = 0;
      $fwrite(plan_handle, "2 0 0\n");
    end
    if (recording && plan_handle != 0) begin
      $fwrite(plan_handle, "0 %h 0\n", {sym_ready, adc_valid, adc_sample});
      recorded++;
      if (record_stop > 0 && recorded >= record_stop) recording = 1'b0;
    end
  end

  always @(negedge clk_front) begin
    if (rst_core_n === 1'b1) begin
      if ($isunknown(window)) error("window register is X");
      if (window === 1'b1 && !window_front) begin
        window_front = 1'b1;
        window_opened_edge = front_edges;
        if (recording && plan_handle != 0) begin
          $fwrite(plan_handle, "1 %h 0\n", recorded - 1);
          record_stop = recorded + FLUSH_EDGES + 1;
          record_next = 1'b1;
        end
      end else if (window === 1'b0 && window_front) begin
        window_front = 1'b0;
        if (new_clock_edges != HONOURED_EDGE) begin
          honoured_wrong++;
          error($sformatf("adc_valid honoured from new-clock edge %0d, not %0d", new_clock_edges, HONOURED_EDGE));
        end
      end
      if (captured) begin
        if (window === 1'b0) begin
          taken++;
          taken_in_stream++;
        end else begin
          ignored++;
        end
      end
    end

    if (replay_file == "") begin
      if (rst_core_n === 1'b1 && adc_valid === 1'b0 && feed_on) begin
        adc_valid <= 1'b1;
        adc_sample <= adc_mem[feed_next % adc_length][11:0];
        feed_next++;
      end else begin
        adc_valid <= 1'b0;
        adc_sample <= 12'($random(traffic_seed));
      end
    end
  end

  // DEMAPPER
  int   ready_percent = 70;
  int   ready_fixed = -1;                    // a fixed share of ready cycles instead of one drawn a stream

  always @(negedge clk_merge)
    if (replay_file == "") sym_ready <= {1'b0, 31'($random(traffic_seed))} % 100 < ready_percent;

  // SYMBOLS
  // A transfer is a rising edge of the merge clock with sym_valid and sym_ready high. A stream runs from the
  // end of one window to the end of the next. The window may take transfers for FLUSH_EDGES edges from its
  // opening edge, and after that sym_valid must stay low until it closes.
  int          merge_edges;
  bit          window_merge;
  int          window_merge_edge;
  int          last_flush_transfer = -1;
  int          symbols;
  int          symbols_unknown;
  int          order_breaks;
  int          hold_breaks;
  int          window_valid;
  int          streams;
  int          in_stream;
  logic [3:0]  last_index;
  logic        last_waiting;
  logic [27:0] last_value;
  int          seen_stream [$];
  int          seen_position [$];
  logic [27:0] seen_value [$];

  always @(negedge clk_merge) begin
    if (rst_core_n === 1'b1) begin
      if (window === 1'b1 && !window_merge) begin
        window_merge = 1'b1;
        window_merge_edge = merge_edges;
      end else if (window === 1'b0 && window_merge) begin
        window_merge = 1'b0;
        streams++;
        in_stream = 0;
      end
    end
  end

  always @(posedge clk_merge) begin
    merge_edges++;
    if (measuring && rst_core_n) begin
      bit flushed;
      flushed = window_merge && merge_edges - window_merge_edge > FLUSH_EDGES;
      if ($isunknown(sym_valid)) error("sym_valid is X");
      if (flushed && sym_valid === 1'b1) window_valid++;
      if (last_waiting && sym_valid === 1'b1 && {sym_index, sym_i, sym_q} !== last_value) hold_breaks++;
      if (sym_valid === 1'b1 && sym_ready === 1'b1 && !flushed) begin
        symbols++;
        if (window_merge && merge_edges - window_merge_edge > last_flush_transfer)
          last_flush_transfer = merge_edges - window_merge_edge;
        if ($isunknown({sym_index, sym_i, sym_q})) symbols_unknown++;
        if (in_stream == 0 ? sym_index !== 4'd0 : sym_index !== last_index + 4'd1) order_breaks++;
        last_index = sym_index;
        seen_stream.push_back(streams);
        seen_position.push_back(in_stream);
        seen_value.push_back({sym_index, sym_i, sym_q});
        in_stream++;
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

  task automatic load_prototype(input bit band);
    logic [15:0] tap;
    write_register(REG_PROTO_ADDR, {7'd0, band, 8'd0});
    for (int n = 0; n < 256; n++) begin
      tap = proto_mem[n][15:0];
      if (band) tap = 16'(($signed(tap) * 3) >>> 2);
      write_register(REG_PROTO_DATA, tap);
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

  // SWITCH
  // The write goes out while samples and symbols flow. The window's end comes from the window register,
  // and the new stream's count starts there.
  bit   band_now;
  int   plc_switches;
  int   tp_switches;

  task automatic band_switch();
    logic [1:0]  status;
    logic [15:0] value;
    int          polls;
    bit          band;

    band = !band_now;
    band_now = band;
    ring_access(1'b1, REG_CTRL, CTRL_RUN | 16'(band), status, value);
    if (status !== 2'd0) error($sformatf("band write answered with status %b", status));
    if (band) tp_switches++; else plc_switches++;
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
    end while ((value & STATUS_SELECT) != 16'(band) && ++polls < 100);
    if ((value & STATUS_SELECT) != 16'(band)) error("select_active never showed the new band");
    polls = 0;
    while ((window_front || window_merge) && polls++ < 4 * GUARD) @(negedge clk_front);
    if (window_front || window_merge) error("the window did not close");
    taken_in_stream = 0;
  endtask

  // Waits until no symbol has been shown for a while after the feed has stopped.
  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 400 && waited++ < 20000) begin
      @(negedge clk_merge);
      quiet = sym_valid === 1'b1 ? 0 : quiet + 1;
    end
    if (quiet < 400) error("symbols still waiting at the end");
  endtask

  // REPLAY
  // The plan's inputs go in edge by edge, and each band write is put on the access port of the core side
  // of the ring bridge so that its window opens after the same edge as in the traffic run. The ring
  // crossing is bypassed because its latency at random phase is what differs between the two runs. The
  // force comes access_delay edges ahead of the window, as measured on a first switch.
  int          access_delay;
  logic [15:0] forced_data;

  task automatic force_band_write(input bit band, input bit run = 1'b1);
    forced_data = (run ? CTRL_RUN : 16'd0) | 16'(band);
`ifdef BRIDGE_ACCESS
    force `BRIDGE_ACCESS.access_start = 1'b1;
    force `BRIDGE_ACCESS.access_write = 1'b1;
    force `BRIDGE_ACCESS.access_addr = REG_CTRL;
    force `BRIDGE_ACCESS.access_wdata = forced_data;
    @(negedge clk_front);
    release `BRIDGE_ACCESS.access_start;
    release `BRIDGE_ACCESS.access_write;
    release `BRIDGE_ACCESS.access_addr;
    release `BRIDGE_ACCESS.access_wdata;
`else
    error("the replay needs the RTL");
`endif
    if (band) tp_switches++; else plc_switches++;
    band_now = band;
  endtask

  task automatic wait_window_closed();
    int polls;
    polls = 0;
    while (!window_front && polls++ < 64) @(negedge clk_front);
    while ((window_front || window_merge) && polls++ < 8 * GUARD) @(negedge clk_front);
    if (window_front || window_merge) error("the window did not close");
  endtask

  task automatic measure_access_delay();
    int forced_edge;
    @(negedge clk_front);
    forced_edge = front_edges + 1;
    force_band_write(1'b1, 1'b0);
    while (!window_front) @(negedge clk_front);
    access_delay = window_opened_edge - forced_edge;
    wait_window_closed();
    @(negedge clk_front);
    force_band_write(1'b0, 1'b0);
    wait_window_closed();
    plc_switches = 0;
    tp_switches = 0;
    streams = 0;
    $display("band write to window: %0d edges", access_delay);
  endtask

  task automatic replay();
    for (int stream = 0; stream < replay_input.size(); stream++) begin
      int force_at;
      force_at = stream < replay_opened.size() ? replay_opened[stream] - access_delay : -1;
      if (stream < replay_opened.size() && force_at < 0)
        error($sformatf("stream %0d: window after edge %0d, too early to replay", stream, replay_opened[stream]));
      if (stream == 0) @(negedge clk_front);
      else while (!(new_clock_edges == 1 && window_front)) @(negedge clk_front);
      for (int edge_number = 0; edge_number < replay_input[stream].size(); edge_number++) begin
        {sym_ready, adc_valid, adc_sample} = replay_input[stream][edge_number];
        if (edge_number == force_at)
          force_band_write(!band_now);
        else
          @(negedge clk_front);
      end
      {sym_ready, adc_valid, adc_sample} = '0;
      if (stream % 50 == 0)
        $display("replay stream %0d at %.1f us, %0d symbols", stream, $realtime / 1000.0, symbols);
    end
    drain();
  endtask

  // TRAFFIC
  task automatic traffic();
    @(negedge clk_front);
    feed_on = 1'b1;
    recording = 1'b1;
    for (int switch_count = 0; switch_count <= switches; switch_count++) begin
      int samples;
      int waited;
      ready_percent = 40 + draw(61);
      if (ready_fixed >= 0) ready_percent = ready_fixed;
      samples = switch_count == 0 ? lead_samples : 48 + draw(193);
      waited = 0;
      while (taken_in_stream < samples && waited++ < 4 * samples + 2000) @(negedge clk_front);
      if (taken_in_stream < samples) begin
        error($sformatf("stream %0d took %0d of %0d samples", switch_count, taken_in_stream, samples), 1'b1);
        break;
      end
      if (switch_count == switches) break;
      if (switch_count % 50 == 0)
        $display("switch %0d at %.1f us, %0d symbols", switch_count, $realtime / 1000.0, symbols);
      #(draw(gap_ns * 1000) / 1000.0);
      band_switch();
    end
    feed_on = 1'b0;
    drain();
    recording = 1'b0;
  endtask

  initial begin
    logic [1:0]  status;
    logic [15:0] value;
    logic [15:0] drops;
    real         plc_offset;
    real         tp_offset;
    real         ring_offset;
    int          polls;

    void'($value$plusargs("seed=%d", plan_seed));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("lead_samples=%d", lead_samples));
    void'($value$plusargs("gap_ns=%d", gap_ns));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("adc=%s", adc_file));
    void'($value$plusargs("proto=%s", proto_file));
    void'($value$plusargs("symbols=%s", symbols_file));
    void'($value$plusargs("plan=%s", plan_file));
    void'($value$plusargs("replay=%s", replay_file));
    void'($value$plusargs("ready_percent=%d", ready_fixed));
    $display("plan seed %0d, %s", plan_seed, replay_file == "" ? "traffic" : "replay");
    traffic_seed = plan_seed + 7919;
    load_data();
    if (replay_file != "") read_plan();
    if (replay_file == "" && plan_file != "") begin
      plan_handle = $fopen(plan_file, "w");
      if (plan_handle == 0) begin
        $display("BAND SWITCH TRAFFIC FAIL: cannot write %s", plan_file);
        $fatal(1, "no plan file");
      end
    end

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
        $display("BAND SWITCH TRAFFIC FAIL: watchdog after %0d us", watchdog_us);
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
    if (replay_file != "") measure_access_delay();
    load_prototype(1'b0);
    load_prototype(1'b1);
    write_register(REG_CTRL, CTRL_RUN);
    $display("prototypes loaded at %.1f us", $realtime / 1000.0);

    if (replay_file != "") replay(); else traffic();
    read_register(REG_FIFO_DROPS, drops);
    repeat (4) @(negedge clk_ring);
    measuring = 1'b0;
    if (plan_handle != 0) $fclose(plan_handle);
    if (symbols_file != "") write_symbols();
    u_select_check.report();

    $display("FIGURE switches %0d (%0d to clk_tp, %0d to clk_plc), samples %0d taken, %0d ignored, %.1f us simulated",
             plc_switches + tp_switches, tp_switches, plc_switches, taken, ignored, $realtime / 1000.0);
    $display("FIGURE clk_core edges %0d, shortest high %.3f ns at %.3f ns, shortest low %.3f ns at %.3f ns, longest low %.3f ns",
             edges, shortest_high, shortest_high_at, shortest_low, shortest_low_at, longest_low);
    $display("FIGURE symbols %0d in %0d streams, %0d with an unknown value, %0d breaks of the subchannel order, %0d of the hold",
             symbols, streams + 1, symbols_unknown, order_breaks, hold_breaks);
    $display("FIGURE window: last transfer %0d edges after it opened, sym_valid high in %0d flushed cycles, %0d windows not closed at new-clock edge %0d, %0d FIFO drops",
             last_flush_transfer, window_valid, honoured_wrong, HONOURED_EDGE, drops);
    if (short_phases) error($sformatf("%0d phases shorter than %.2f ns", short_phases, PHASE_LIMIT), 1'b1);
    if (order_breaks) error($sformatf("%0d breaks of the subchannel order", order_breaks), 1'b1);
    if (hold_breaks) error($sformatf("%0d waiting symbols changed", hold_breaks), 1'b1);
    if (symbols_unknown) error($sformatf("%0d symbols with an unknown value", symbols_unknown), 1'b1);
    if (window_valid) error($sformatf("sym_valid high in %0d cycles inside a window", window_valid), 1'b1);
    if (honoured_wrong) error($sformatf("%0d windows closed at another edge", honoured_wrong), 1'b1);
    if (drops !== 16'd0) error($sformatf("FIFO_DROPS is %0d", drops), 1'b1);
    if (plc_switches + tp_switches != (replay_file == "" ? switches : replay_opened.size()))
      error($sformatf("%0d of the band switches made", plc_switches + tp_switches), 1'b1);
    if (replay_file == "" && (u_select_check.changes != plc_switches + tp_switches || u_select_check.early_changes))
      error($sformatf("band select: %0d changes for %0d switches, %0d too soon", u_select_check.changes,
                      plc_switches + tp_switches, u_select_check.early_changes), 1'b1);
    if (!symbols) error("no symbol was transferred", 1'b1);
    if (errors) begin
      $display("BAND SWITCH TRAFFIC FAIL: %0d errors", errors);
      $error("band switch in traffic failed");
    end else begin
      $display("BAND SWITCH TRAFFIC PASS");
    end
    $finish;
  end

endmodule
