`timescale 1ns / 10fs

module tb_control;

  localparam real PLC_HALF  = 3.75;
  localparam real TP_HALF   = 7.0765;
  localparam real RING_HALF = 25.0;
  localparam int  ROUND     = 64;
  localparam int  TIMEOUT_EDGES = 66;      // request taken to time-out answer on the pins
  localparam int  SHOWN     = 20;

  typedef struct {
    int          id;
    int          gap;                      // empty slots ahead of the packet
    logic        write;
    logic [9:0]  addr;
    logic [15:0] data;
  } request_t;

  typedef struct {
    bit          done;
    bit          lost;
    bit          immediate;
    logic [1:0]  status;
    logic [15:0] data;
    longint      take_edge;
    longint      out_edge;
  } result_t;

  // CLOCKS AND RESETS
  logic clk_plc  = 1'b0;
  logic clk_tp   = 1'b0;
  logic clk_ring = 1'b0;
  bit   plc_running = 1'b1;
  bit   tp_running  = 1'b1;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    #($urandom_range(0, 7499) * 0.001);
    forever begin
      #(PLC_HALF);
      if (plc_running) clk_plc = ~clk_plc;
    end
  end

  initial begin
    #($urandom_range(0, 14152) * 0.001);
    forever begin
      #(TP_HALF);
      if (tp_running) clk_tp = ~clk_tp;
    end
  end

  initial begin
    #($urandom_range(0, 49999) * 0.001);
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // DESIGN
  logic        clk_core;
  logic        clk_ring_int;
  logic        select_active;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        band_select;

  logic        in_valid;
  logic        in_resp;
  logic        in_write;
  logic [3:0]  in_node;
  logic [9:0]  in_addr;
  logic [15:0] in_data;
  logic [1:0]  in_status;
  logic        out_valid;
  logic        out_resp;
  logic        out_write;
  logic [3:0]  out_node;
  logic [9:0]  out_addr;
  logic [15:0] out_data;
  logic [1:0]  out_status;

  logic        node_in_valid;
  logic        node_in_resp;
  logic        node_in_write;
  logic [3:0]  node_in_node;
  logic [9:0]  node_in_addr;
  logic [15:0] node_in_data;
  logic [1:0]  node_in_status;
  logic        node_out_valid;
  logic        node_out_resp;
  logic        node_out_write;
  logic [3:0]  node_out_node;
  logic [9:0]  node_out_addr;
  logic [15:0] node_out_data;
  logic [1:0]  node_out_status;

  logic        bridge_req;
  logic        bridge_write;
  logic [9:0]  bridge_addr;
  logic [15:0] bridge_wdata;
  logic        bridge_ack;
  logic [15:0] bridge_rdata;
  logic [1:0]  bridge_status;

  logic        fb_run;
  logic        fb_band;
  logic        proto_req;
  logic        proto_write;
  logic [8:0]  proto_addr;
  logic [15:0] proto_wdata;
  logic        proto_done = 1'b0;
  logic [15:0] proto_rdata = '0;
  logic        fb_running = 1'b0;
  logic        adc_enable;
  logic        sym_enable;
  logic        sym_flush;
  logic        cfg_band;
  logic        cfg_adapt;
  logic [3:0]  cfg_step_ff;
  logic [3:0]  cfg_step_fb;
  logic        cfg_clear;
  logic        cfg_clear_band;
  logic        clear_busy = 1'b0;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic        round_start = 1'b0;
  logic        fifo_drop = 1'b0;
  logic        slip_drop = 1'b0;
  logic        idle_round = 1'b0;

  clock_mux u_mux (
    .clk_plc       (clk_plc),
    .clk_tp        (clk_tp),
    .clk_scan      (1'b0),
    .clk_ring      (clk_ring),
    .rst_n         (rst_core_n),
    .select        (band_select),
    .scan_mode     (1'b0),
    .clk_core      (clk_core),
    .clk_ring_int  (clk_ring_int),
    .select_active (select_active)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring_int),
    .rst_in_n  (rst_ring_n),
    .scan_mode (1'b0),
    .rst_out_n (ring_rst_n)
  );

  top_ring_port u_port (
    .clk             (clk_ring_int),
    .rst_n           (ring_rst_n),
    .ring_in_valid   (in_valid),
    .ring_in_resp    (in_resp),
    .ring_in_write   (in_write),
    .ring_in_node    (in_node),
    .ring_in_addr    (in_addr),
    .ring_in_data    (in_data),
    .ring_in_status  (in_status),
    .ring_out_valid  (out_valid),
    .ring_out_resp   (out_resp),
    .ring_out_write  (out_write),
    .ring_out_node   (out_node),
    .ring_out_addr   (out_addr),
    .ring_out_data   (out_data),
    .ring_out_status (out_status),
    .node_in_valid   (node_in_valid),
    .node_in_resp    (node_in_resp),
    .node_in_write   (node_in_write),
    .node_in_node    (node_in_node),
    .node_in_addr    (node_in_addr),
    .node_in_data    (node_in_data),
    .node_in_status  (node_in_status),
    .node_out_valid  (node_out_valid),
    .node_out_resp   (node_out_resp),
    .node_out_write  (node_out_write),
    .node_out_node   (node_out_node),
    .node_out_addr   (node_out_addr),
    .node_out_data   (node_out_data),
    .node_out_status (node_out_status)
  );

  ring_node u_node (
    .clk             (clk_ring_int),
    .rst_n           (ring_rst_n),
    .core_rst_n_raw  (rst_core_n),
    .ring_in_valid   (node_in_valid),
    .ring_in_resp    (node_in_resp),
    .ring_in_write   (node_in_write),
    .ring_in_node    (node_in_node),
    .ring_in_addr    (node_in_addr),
    .ring_in_data    (node_in_data),
    .ring_in_status  (node_in_status),
    .ring_out_valid  (node_out_valid),
    .ring_out_resp   (node_out_resp),
    .ring_out_write  (node_out_write),
    .ring_out_node   (node_out_node),
    .ring_out_addr   (node_out_addr),
    .ring_out_data   (node_out_data),
    .ring_out_status (node_out_status),
    .bridge_req      (bridge_req),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_rdata    (bridge_rdata),
    .bridge_status   (bridge_status)
  );

  core_ctrl u_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_status  (bridge_status),
    .band_select    (band_select),
    .select_active  (select_active),
    .fb_run         (fb_run),
    .fb_band        (fb_band),
    .proto_req      (proto_req),
    .proto_write    (proto_write),
    .proto_addr     (proto_addr),
    .proto_wdata    (proto_wdata),
    .proto_done     (proto_done),
    .proto_rdata    (proto_rdata),
    .fb_running     (fb_running),
    .adc_enable     (adc_enable),
    .sym_enable     (sym_enable),
    .sym_flush      (sym_flush),
    .cfg_band       (cfg_band),
    .cfg_adapt      (cfg_adapt),
    .cfg_step_ff    (cfg_step_ff),
    .cfg_step_fb    (cfg_step_fb),
    .cfg_clear      (cfg_clear),
    .cfg_clear_band (cfg_clear_band),
    .clear_busy     (clear_busy),
    .loop_kp        (loop_kp),
    .loop_ki        (loop_ki),
    .round_start    (round_start),
    .fifo_drop      (fifo_drop),
    .slip_drop      (slip_drop),
    .idle_round     (idle_round)
  );

  int errors;

  function automatic void error(input string text);
    errors++;
    if (errors <= SHOWN) $display("ERROR %0t %s", $realtime, text);
  endfunction

  // FILTER BANK STAND-IN
  logic [15:0] proto_memory [512];
  int          proto_delay;
  bit          proto_busy;
  int          proto_accesses;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      proto_done <= 1'b0;
      proto_busy = 1'b0;
    end else begin
      proto_done <= 1'b0;
      if (proto_req) begin
        if (fb_run || fb_running) error("proto_req while the filter bank runs");
        if (proto_busy) error("proto_req while one is still open");
        proto_busy = 1'b1;
        proto_delay = $urandom_range(1, 6);
        proto_accesses++;
      end else if (proto_busy) begin
        proto_delay--;
        if (proto_delay == 0) begin
          proto_busy = 1'b0;
          proto_done <= 1'b1;
          if (proto_write) begin
            proto_memory[proto_addr] = proto_wdata;
            proto_rdata <= 16'($urandom);
          end else begin
            proto_rdata <= proto_memory[proto_addr];
          end
        end
      end
    end
  end

  // EVENTS AND ROUNDS
  bit events_on;
  bit fifo_drop_held;
  int fifo_drop_count;
  int slip_drop_count;
  int idle_round_count;
  int round_phase;

  always @(posedge clk_core) begin
    round_start <= (round_phase == ROUND - 1);
    round_phase = (round_phase + 1) % ROUND;
    fifo_drop   <= fifo_drop_held || (events_on && $urandom_range(0, 9) == 0);
    slip_drop   <= events_on && $urandom_range(0, 13) == 0;
    idle_round  <= events_on && $urandom_range(0, 17) == 0;
  end

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      fifo_drop_count  = 0;
      slip_drop_count  = 0;
      idle_round_count = 0;
    end else begin
      if (fifo_drop)  fifo_drop_count++;
      if (slip_drop)  slip_drop_count++;
      if (idle_round) idle_round_count++;
    end
  end

  // OUTPUTS DEFINED OUT OF RESET
  always @(posedge clk_core) begin
    if (core_rst_n === 1'b1) begin
      if ($isunknown({band_select, fb_run, fb_band, proto_req, proto_write, proto_addr, proto_wdata,
                      adc_enable, sym_enable, sym_flush, cfg_band, cfg_adapt, cfg_step_ff,
                      cfg_step_fb, cfg_clear, cfg_clear_band, loop_kp, loop_ki, bridge_ack,
                      bridge_rdata, bridge_status, select_active}))
        error("core_ctrl output unknown out of reset");
    end
  end

  always @(posedge clk_ring_int) begin
    if (ring_rst_n === 1'b1) begin
      if ($isunknown({out_valid, out_resp, out_write, out_node, out_addr, out_data, out_status,
                      bridge_req, bridge_write, bridge_addr, bridge_wdata}))
        error("ring side output unknown out of reset");
    end
  end

  // CORE SIDE READY AFTER A CORE RESET
  real ready_delay_max;
  bit  ready_pending;

  always @(posedge rst_core_n) ready_pending = 1'b1;

  always @(posedge clk_core) begin
    if (ready_pending && rst_core_n && u_ctrl.u_bridge.state != u_ctrl.u_bridge.DISARMED) begin
      ready_pending = 1'b0;
      if ($realtime - core_rise_time > ready_delay_max) ready_delay_max = $realtime - core_rise_time;
    end
  end

  // CLEAR PULSES
  int clear_pulses;

  always @(posedge clk_core) begin
    if (core_rst_n && cfg_clear) clear_pulses++;
  end

  // RING DRIVER AND SLOT CHECKER
  // Packets are driven after a falling edge of clk_ring and taken by the pin
  // register on the next rising edge. The node's answer to the slot taken on
  // edge n is on the pins after edge n + 1.
  request_t send_queue [$];
  result_t  results [int];
  int       next_id;
  int       background_percent;
  longint   ring_edge;
  real      ring_edge_time;
  real      core_fall_time = -1.0e9;
  real      core_rise_time = -1.0e9;
  int       driven_id = -1;
  int       taken_id  = -1;
  int       gap_left;

  bit          outstanding;
  int          outstanding_id;
  logic        outstanding_write;
  logic [9:0]  outstanding_addr;
  logic [15:0] outstanding_data;
  longint      outstanding_edge;
  bit          blocked_possible;

  logic        prev_valid;
  logic        prev_resp;
  logic        prev_write;
  logic [3:0]  prev_node;
  logic [9:0]  prev_addr;
  logic [15:0] prev_data;
  logic [1:0]  prev_status;
  int          prev_id = -1;
  real         prev_take_time;
  longint      prev_take_edge;

  longint quiet_min [2] = '{1 << 30, 1 << 30};
  longint quiet_max [2];
  int     quiet_histogram [2][80];
  longint latency_min [4];
  longint latency_max [4];
  int     latency_count [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      latency_min[s] = 1 << 30;
      latency_max[s] = 0;
    end
  end

  always @(posedge clk_ring) begin
    ring_edge++;
    ring_edge_time = $realtime;
  end

  // The register model takes the reset values when the reset is asserted.
  always @(rst_core_n) begin
    if (rst_core_n) begin
      core_rise_time = $realtime;
    end else begin
      core_fall_time = $realtime;
      core_fall_edge = ring_edge;
      model_reset();
    end
  end

  function automatic void finish(input int id, input bit immediate, input bit lost,
                                 input logic [1:0] status, input logic [15:0] data,
                                 input longint take_edge);
    result_t r;

    r.done      = 1'b1;
    r.lost      = lost;
    r.immediate = immediate;
    r.status    = status;
    r.data      = data;
    r.take_edge = take_edge;
    r.out_edge  = ring_edge;
    if (id >= 0) results[id] = r;
    if (!lost && !immediate) begin
      if (ring_edge - take_edge < latency_min[status]) latency_min[status] = ring_edge - take_edge;
      if (ring_edge - take_edge > latency_max[status]) latency_max[status] = ring_edge - take_edge;
      latency_count[status]++;
      if (status == 2'd0 && background_percent == 0 && sw_state == SW_IDLE && rst_core_n &&
          core_rise_time < $realtime - 2000.0) begin
        if (ring_edge - take_edge < quiet_min[select_active]) quiet_min[select_active] = ring_edge - take_edge;
        if (ring_edge - take_edge > quiet_max[select_active]) quiet_max[select_active] = ring_edge - take_edge;
        if (ring_edge - take_edge < 80) quiet_histogram[select_active][int'(ring_edge - take_edge)]++;
      end
    end
  endfunction

  task automatic check_slot();
    bit   for_us;
    bit   out_empty;
    bit   must_reset;
    bit   may_reset;
    real  decide_time;

    out_empty = !out_valid && !out_resp && !out_write && out_node == 0 && out_addr == 0 &&
                out_data == 0 && out_status == 0;
    if (!out_valid && !out_empty) error("empty slot with nonzero fields");

    // a lost access leaves no answer
    if (ring_rst_n !== 1'b1) begin
      if (outstanding) finish(outstanding_id, 1'b0, 1'b1, 2'd0, 16'd0, outstanding_edge);
      if (prev_id >= 0) finish(prev_id, 1'b0, 1'b1, 2'd0, 16'd0, prev_take_edge);
      outstanding = 1'b0;
      if (!out_empty) error("ring output not empty during ring reset");
      return;
    end

    for_us = prev_valid && !prev_resp && prev_node == 4'h3;
    decide_time = prev_take_time + 2.0 * RING_HALF;
    must_reset = (core_fall_time > core_rise_time) && (core_fall_time < decide_time - 0.5);
    may_reset  = must_reset || (core_rise_time > decide_time - 5.5 * 2.0 * RING_HALF) ||
                 (core_fall_time > decide_time - 5.5 * 2.0 * RING_HALF);

    if (prev_valid && !for_us) begin
      if (!out_valid || out_resp !== prev_resp || out_write !== prev_write || out_node !== prev_node ||
          out_addr !== prev_addr || out_data !== prev_data || out_status !== prev_status)
        error($sformatf("packet not forwarded unchanged: node %h addr %h", prev_node, prev_addr));
    end else if (for_us) begin
      if (out_empty) begin
        if (outstanding) error("request taken while another is in flight");
        if (must_reset) error("request taken while the core is in reset");
        if (blocked_possible && bridge_ack !== 1'b0 && !may_reset)
          error("request taken after a time-out while the late acknowledge is high");
        if (!may_reset && !outstanding) blocked_possible = 1'b0;
        outstanding       = 1'b1;
        outstanding_id    = prev_id;
        outstanding_write = prev_write;
        outstanding_addr  = prev_addr;
        outstanding_data  = prev_data;
        outstanding_edge  = prev_take_edge;
      end else begin
        if (!out_valid || !out_resp || out_node !== 4'h3 || out_write !== prev_write ||
            out_addr !== prev_addr)
          error("immediate answer does not match its request");
        if (out_data !== (prev_write ? prev_data : 16'h0000))
          error("immediate answer data wrong");
        if (must_reset && out_status !== 2'd2)
          error($sformatf("immediate answer status %0d during core reset", out_status));
        else if (out_status == 2'd2 && !may_reset)
          error("immediate status 2 with the core out of reset");
        else if (out_status == 2'd1 && !outstanding && !blocked_possible)
          error("immediate status 1 with the bridge idle");
        else if (out_status != 2'd1 && out_status != 2'd2)
          error($sformatf("immediate answer status %0d", out_status));
        finish(prev_id, 1'b1, 1'b0, out_status, out_data, prev_take_edge);
      end
    end else if (!out_empty) begin
      if (!outstanding) begin
        error("response with no access in flight");
      end else begin
        if (!out_valid || !out_resp || out_node !== 4'h3 || out_write !== outstanding_write ||
            out_addr !== outstanding_addr)
          error("response does not match the access in flight");
        if (outstanding_write && out_data !== outstanding_data)
          error("write response data is not the write data");
        if (!outstanding_write && out_status != 2'd0 && out_data !== 16'h0000)
          error("failed read response data not 0");
        if (out_status == 2'd3) begin
          blocked_possible = 1'b1;
          if (ring_edge - outstanding_edge < TIMEOUT_EDGES)
            error($sformatf("time-out after %0d edges", ring_edge - outstanding_edge));
        end
        finish(outstanding_id, 1'b0, 1'b0, out_status, out_data, outstanding_edge);
        outstanding = 1'b0;
      end
    end

    if (prev_id >= 0 && !for_us) begin
      finish(prev_id, 1'b0, 1'b1, 2'd0, 16'd0, prev_take_edge);
    end
  endtask

  always @(negedge clk_ring) begin
    request_t request;

    // slot taken on the last rising edge, answered on the one before it
    if ($test$plusargs("slots") && $realtime > 1084000.0 && $realtime < 1087000.0)
      $display("%0t edge %0d in %b %b %h %h | out %b %b %h %h st %0d | rst_core_n %b core_up %b req %b ack %b state %0d",
               $realtime, ring_edge, node_in_valid, node_in_resp, node_in_node, node_in_addr,
               out_valid, out_resp, out_node, out_addr, out_status, rst_core_n, u_node.core_up,
               bridge_req, bridge_ack, u_ctrl.u_bridge.state);
    check_slot();
    prev_valid     = node_in_valid;
    prev_resp      = node_in_resp;
    prev_write     = node_in_write;
    prev_node      = node_in_node;
    prev_addr      = node_in_addr;
    prev_data      = node_in_data;
    prev_status    = node_in_status;
    prev_id        = driven_id;
    prev_take_time = ring_edge_time;
    prev_take_edge = ring_edge;

    // next slot
    driven_id = -1;
    in_valid  = 1'b0;
    in_resp   = 1'($urandom);
    in_write  = 1'($urandom);
    in_node   = 4'($urandom);
    in_addr   = 10'($urandom);
    in_data   = 16'($urandom);
    in_status = 2'($urandom);
    if (send_queue.size() > 0 && gap_left == 0 && send_queue[0].gap > 0) begin
      gap_left = send_queue[0].gap;
      send_queue[0].gap = 0;
    end
    if (gap_left > 0) begin
      gap_left--;
    end else if (send_queue.size() > 0) begin
      request   = send_queue.pop_front();
      driven_id = request.id;
      in_valid  = 1'b1;
      in_resp   = 1'b0;
      in_write  = request.write;
      in_node   = 4'h3;
      in_addr   = request.addr;
      in_data   = request.data;
      in_status = 2'd0;
    end else if ($urandom_range(0, 99) < background_percent) begin
      in_valid = 1'b1;
      if (in_node == 4'h3) in_resp = 1'b1;
    end
  end

  // ACCESSES
  function automatic int post(input logic write, input logic [9:0] addr, input logic [15:0] data,
                              input int gap);
    request_t request;

    request.id    = next_id++;
    request.gap   = gap;
    request.write = write;
    request.addr  = addr;
    request.data  = data;
    send_queue.push_back(request);
    return request.id;
  endfunction

  task automatic collect(input int id, output result_t r);
    int waited;

    waited = 0;
    while (!results.exists(id) && waited < 4000) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!results.exists(id)) begin
      error($sformatf("access %0d never answered", id));
      r.done = 1'b0;
      r.lost = 1'b1;
      r.status = 2'bxx;
      return;
    end
    r = results[id];
    results.delete(id);
  endtask

  task automatic access(input logic write, input logic [9:0] addr, input logic [15:0] data,
                        output result_t r);
    collect(post(write, addr, data, 0), r);
  endtask

  // REGISTER MODEL
  logic [15:0] model [int];
  bit          model_known [int];
  logic [15:0] model_mask [int];
  longint      core_fall_edge = -1;
  int          band_writes;
  int          band_model;
  int          flushes;

  function automatic void model_reset();
    foreach (model_mask[a]) model_known[a] = 1'b1;
    model[10'h001] = 16'h0000;
    model[10'h003] = 16'd1024;
    model[10'h004] = 16'd24;
    model[10'h005] = 16'h0008;
    model[10'h006] = 16'h0008;
    model[10'h007] = 16'h003C;
    model[10'h008] = 16'h0008;
    model[10'h010] = 16'h0000;
    band_model = 0;
  endfunction

  initial begin
    model_mask[10'h001] = 16'h0007;
    model_mask[10'h003] = 16'hFFFF;
    model_mask[10'h004] = 16'hFFFF;
    model_mask[10'h005] = 16'h000F;
    model_mask[10'h006] = 16'h000F;
    model_mask[10'h007] = 16'hFFFF;
    model_mask[10'h008] = 16'hFFFF;
    model_mask[10'h010] = 16'h01FF;
    model_reset();
  end

  function automatic bit known_address(input logic [9:0] addr);
    return addr <= 10'h00C || addr == 10'h010 || addr == 10'h011;
  endfunction

  task automatic expect_status(input string what, input result_t r, input logic [1:0] status);
    if (r.lost || r.status !== status)
      error($sformatf("%s: status %0d%s, expected %0d", what, r.status, r.lost ? " (lost)" : "", status));
  endtask

  task automatic check_read(input logic [9:0] addr, input logic [15:0] value);
    result_t r;

    access(1'b0, addr, 16'h0, r);
    expect_status($sformatf("read %03h", addr), r, 2'd0);
    if (r.data !== value) error($sformatf("read %03h gave %04h, expected %04h", addr, r.data, value));
  endtask

  task automatic write_model(input logic [9:0] addr, input logic [15:0] value);
    result_t r;

    access(1'b1, addr, value, r);
    expect_status($sformatf("write %03h", addr), r, 2'd0);
    if (r.status == 2'd0 && model.exists(addr)) model[addr] = value & model_mask[addr];
  endtask

  task automatic check_model();
    foreach (model[addr]) begin
      if (model_known[addr]) check_read(10'(addr), model[addr]);
    end
  endtask

  // BAND-SWITCH MONITOR
  typedef enum {SW_IDLE, SW_SELECT, SW_GUARD, SW_FREEZE} switch_state_t;

  switch_state_t sw_state;
  logic          sw_target;
  int            sw_delay;
  int            sw_guard;
  int            sw_freeze;
  int            sw_count;
  int            sw_rounds;
  int            switch_guard = 1024;      // GUARD and FREEZE at the band write
  int            switch_freeze = 24;
  int            switches_checked;
  int            guard_waits_max;

  always @(posedge clk_core) begin
    if (core_rst_n !== 1'b1) begin
      sw_state = SW_IDLE;
    end else begin
      if (sym_flush) begin
        flushes++;
        if (sw_state == SW_SELECT || sw_state == SW_GUARD) error("band switch restarted inside its window");
        if (adc_enable || sym_enable || cfg_adapt) error("flush without the window closed");
        sw_target = cfg_band;
        sw_guard  = u_ctrl.guard;
        sw_freeze = u_ctrl.freeze;
        sw_delay  = 0;
        sw_state  = SW_SELECT;
      end else begin
        case (sw_state)
          SW_SELECT: begin
            sw_delay++;
            if (sw_delay < 3 && band_select === sw_target) error("band_select moved before the flush reached the merge");
            if (sw_delay == 3 && band_select !== sw_target) error("band_select did not follow three cycles after the flush");
            if (adc_enable || sym_enable || cfg_adapt) error("window open too early");
            if (select_active === sw_target) begin
              sw_count = 0;
              sw_state = SW_GUARD;
            end
          end
          SW_GUARD: begin
            sw_count++;
            if (adc_enable !== sym_enable) error("adc_enable and sym_enable differ");
            if (adc_enable) begin
              if (sw_count != sw_guard + 1)
                error($sformatf("window ended %0d cycles after select_active, GUARD %0d", sw_count, sw_guard));
              sw_rounds = 0;
              sw_state  = SW_FREEZE;
              switches_checked++;
            end else if (sw_count > sw_guard + 1) begin
              error("window too long");
              sw_state = SW_IDLE;
            end
          end
          default: begin
          end
        endcase

        if (sw_state == SW_FREEZE) begin
          if (!adc_enable || !sym_enable) error("window closed again without a flush");
          if (cfg_adapt !== (u_ctrl.ctrl_adapt_en && sw_rounds >= sw_freeze))
            error($sformatf("cfg_adapt %b after %0d of %0d frozen rounds", cfg_adapt, sw_rounds, sw_freeze));
          if (sw_rounds >= sw_freeze) sw_state = SW_IDLE;
          if (round_start) sw_rounds++;
        end
      end
    end
  end

  // SCENARIO HELPERS
  task automatic core_reset_pulse(input real width);
    if ($test$plusargs("trace")) $display("%0t core reset for %0.1f ns", $realtime, width);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  // Align to a point 10 ns after a rising edge of clk_ring.
  task automatic after_ring_edge();
    @(posedge clk_ring);
    #10.0;
  endtask

  task automatic wait_core_ready();
    repeat (8) @(negedge clk_ring);
  endtask

  task automatic band_write(input int band, input int guard, input int freeze, input bit adapt);
    result_t r;

    if (model[10'h003] != 16'(guard)) write_model(10'h003, 16'(guard));
    if (model[10'h004] != 16'(freeze)) write_model(10'h004, 16'(freeze));
    switch_guard  = guard;
    switch_freeze = freeze;
    access(1'b1, 10'h001, {13'd0, adapt, 1'b0, 1'(band)}, r);
    expect_status("band write", r, 2'd0);
    model[10'h001] = {13'd0, adapt, 1'b0, 1'(band)};
    band_writes++;
    band_model = band;
  endtask

  task automatic wait_switched();
    int waited;

    waited = 0;
    while ((sw_state == SW_SELECT || sw_state == SW_GUARD) && waited < 100000) begin
      @(posedge clk_ring);
      waited++;
    end
    if (waited >= 100000) error("band switch never ended");
  endtask

  // SCENARIOS
  task automatic basics();
    result_t     r;
    logic [9:0]  addr;
    logic [15:0] value;
    int          pulses_before;

    check_read(10'h000, 16'h4D58);
    check_model();

    repeat (60) begin
      case ($urandom_range(0, 6))
        0: addr = 10'h003;
        1: addr = 10'h004;
        2: addr = 10'h005;
        3: addr = 10'h006;
        4: addr = 10'h007;
        5: addr = 10'h008;
        default: addr = 10'h010;
      endcase
      value = 16'($urandom);
      write_model(addr, value);
      if ($urandom_range(0, 1)) check_read(addr, model[addr]);
    end
    check_model();
    if (cfg_step_ff !== model[10'h005][3:0] || cfg_step_fb !== model[10'h006][3:0] ||
        loop_kp !== model[10'h007] || loop_ki !== model[10'h008])
      error("configuration outputs differ from the registers");

    // unknown addresses and read-only registers
    repeat (20) begin
      do addr = 10'($urandom); while (known_address(addr));
      access(1'($urandom), addr, 16'($urandom), r);
      expect_status("unknown address", r, 2'd1);
    end
    access(1'b1, 10'h000, 16'h1234, r);
    expect_status("write ID", r, 2'd1);
    access(1'b1, 10'h002, 16'h1234, r);
    expect_status("write STATUS", r, 2'd1);
    access(1'b1, 10'h00A, 16'h1234, r);
    expect_status("write FIFO_DROPS", r, 2'd1);
    access(1'b1, 10'h00B, 16'h1234, r);
    expect_status("write SLIP_DROPS", r, 2'd1);
    access(1'b1, 10'h00C, 16'h1234, r);
    expect_status("write IDLE_ROUNDS", r, 2'd1);

    // tap clear
    check_read(10'h009, 16'h0000);
    pulses_before = clear_pulses;
    access(1'b1, 10'h009, 16'hFFFF, r);
    expect_status("tap clear", r, 2'd0);
    if (clear_pulses != pulses_before + 1 || cfg_clear_band !== 1'b1) error("tap clear of band 1 not issued once");
    access(1'b1, 10'h009, 16'hFFFE, r);
    if (clear_pulses != pulses_before + 2 || cfg_clear_band !== 1'b0) error("tap clear of band 0 not issued once");
    clear_busy = 1'b1;
    repeat (4) @(posedge clk_core);
    check_read(10'h002, 16'h0004 | {15'd0, select_active});
    access(1'b1, 10'h009, 16'h0001, r);
    expect_status("tap clear while busy", r, 2'd1);
    if (clear_pulses != pulses_before + 2) error("tap clear issued while busy");
    clear_busy = 1'b0;
  endtask

  task automatic in_flight();
    result_t     first;
    result_t     second;
    logic [15:0] value;
    int          id_first;
    int      id_second;

    // a register read is answered 6 to 8 edges after it was taken
    for (int gap = 0; gap < 10; gap++) begin
      value     = 16'($urandom);
      id_first  = post(1'b0, 10'h000, 16'h0, 0);
      id_second = post(1'b1, 10'h007, value, gap);
      collect(id_first, first);
      collect(id_second, second);
      expect_status("first of two", first, 2'd0);
      if (first.data !== 16'h4D58) error("first of two read wrong data");
      if (second.immediate && second.status === 2'd1) begin
        if (second.take_edge >= first.out_edge) error("second request rejected after the first was answered");
      end else begin
        expect_status("second request after the first", second, 2'd0);
        if (second.take_edge < first.out_edge) error("second request taken while the first was in flight");
        model[10'h007] = value;
      end
      if (gap < 4 && !(second.immediate && second.status === 2'd1))
        error($sformatf("second request %0d slots behind not rejected", gap));
    end
    check_model();
  endtask

  task automatic prototype();
    result_t     r;
    logic [15:0] words [20];
    logic [8:0]  base;

    base = 9'($urandom) | 9'h0F0;
    write_model(10'h010, 16'(base));
    foreach (words[k]) begin
      words[k] = 16'($urandom);
      access(1'b1, 10'h011, words[k], r);
      expect_status("prototype write", r, 2'd0);
    end
    check_read(10'h010, 16'({base[8], 8'(base[7:0] + 8'd20)}));
    write_model(10'h010, 16'(base));
    foreach (words[k]) begin
      access(1'b0, 10'h011, 16'h0, r);
      expect_status("prototype read", r, 2'd0);
      if (r.data !== words[k]) error($sformatf("prototype word %0d read %04h, wrote %04h", k, r.data, words[k]));
    end
    model[10'h010] = 16'({base[8], 8'(base[7:0] + 8'd20)});

    // rejected while the filter bank runs
    write_model(10'h001, 16'h0002);
    access(1'b1, 10'h011, 16'h5555, r);
    expect_status("prototype write while running", r, 2'd1);
    access(1'b0, 10'h011, 16'h0, r);
    expect_status("prototype read while running", r, 2'd1);
    write_model(10'h001, 16'h0000);
    fb_running = 1'b1;
    access(1'b0, 10'h011, 16'h0, r);
    expect_status("prototype read while the MAC array runs", r, 2'd1);
    fb_running = 1'b0;
    check_model();
  endtask

  task automatic counters();
    events_on = 1'b1;
    repeat (3000) @(posedge clk_core);
    events_on = 1'b0;
    repeat (4) @(posedge clk_core);
    check_read(10'h00A, 16'(fifo_drop_count));
    check_read(10'h00B, 16'(slip_drop_count));
    check_read(10'h00C, 16'(idle_round_count));
  endtask

  task automatic saturation();
    fifo_drop_held = 1'b1;
    repeat (66000) @(posedge clk_core);
    fifo_drop_held = 1'b0;
    repeat (4) @(posedge clk_core);
    check_read(10'h00A, 16'hFFFF);
  endtask

  task automatic band_switches(input int count);
    result_t r;
    int      band;
    int      guard;

    for (int k = 0; k < count; k++) begin
      band  = 1 - band_model;
      guard = (k % 4 == 0) ? 3000 : $urandom_range(0, 60);
      band_write(band, guard, $urandom_range(0, 4), 1'($urandom));
      if (guard >= 1000) begin
        // inside the window
        access(1'b1, 10'h001, 16'(1 - band), r);
        expect_status("band write inside the window", r, 2'd1);
        access(1'b1, 10'h001, model[10'h001] ^ 16'h0004, r);
        expect_status("same-band write inside the window", r, 2'd0);
        model[10'h001] = model[10'h001] ^ 16'h0004;
        access(1'b0, 10'h002, 16'h0, r);
        expect_status("STATUS inside the window", r, 2'd0);
        if (r.data[1] !== 1'b1) error("STATUS.switching low inside the window");
        write_model(10'h007, 16'($urandom));
      end
      wait_switched();
      repeat ($urandom_range(0, 3)) begin
        access(1'b0, 10'h002, 16'h0, r);
      end
      if (select_active !== 1'(band)) error("select_active does not show the new band");
    end
    wait_switched();
    repeat (6 * ROUND) @(posedge clk_core);
    check_read(10'h002, {15'd0, 1'(band_model)});
    check_model();
  endtask

  task automatic time_out();
    result_t     r;
    logic [15:0] value;
    int          rejected;

    // the source of clk_core stops before the access
    value = 16'($urandom);
    if (band_model == 0) plc_running = 1'b0;
    else tp_running = 1'b0;
    access(1'b1, 10'h007, value, r);
    expect_status("write with clk_core stopped", r, 2'd3);
    if (r.out_edge - r.take_edge != TIMEOUT_EDGES)
      error($sformatf("time-out answer %0d edges after the request", r.out_edge - r.take_edge));
    access(1'b0, 10'h000, 16'h0, r);
    expect_status("access while the late write is open", r, 2'd1);
    if (!r.immediate) error("access while blocked not answered at once");
    repeat (100) @(negedge clk_ring);
    plc_running = 1'b1;
    tp_running  = 1'b1;

    // the late write completes and then the bridge is free again
    rejected = 0;
    do begin
      access(1'b0, 10'h007, 16'h0, r);
      if (r.status == 2'd1) rejected++;
    end while (r.status == 2'd1 && rejected < 50);
    expect_status("read after the late write", r, 2'd0);
    if (r.data !== value) error("late write did not take effect");
    model[10'h007] = value;
    check_model();
  endtask

  task automatic core_reset_mid_access(input int count);
    result_t r;
    int      id;
    real     delay;

    for (int k = 0; k < count; k++) begin
      if (k % 3 == 0) band_write(1 - band_model, $urandom_range(0, 40), 0, 1'b0);
      id = post(1'b1, 10'h003, 16'($urandom), 0);
      delay = $urandom_range(0, 500000) * 0.001;
      #(delay);
      core_reset_pulse($urandom_range(2000, 300000) * 0.001);
      collect(id, r);
      if (r.lost || (r.status != 2'd0 && r.status != 2'd2))
        error($sformatf("access around a core reset: status %0d", r.status));
      wait_core_ready();
      check_read(10'h003, 16'd1024);
      check_read(10'h001, 16'h0000);
      if (select_active !== 1'b0) error("core reset left clk_tp selected");
    end
  endtask

  task automatic first_after_core_reset();
    result_t r;
    int      id;

    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      after_ring_edge();
      rst_core_n = 1'b0;
      #($urandom_range(100, 300) * 1.0);
      after_ring_edge();
      rst_core_n = 1'b1;

      // driven after edge k - 1 after the rise, so taken on edge k
      repeat (edge_count - 1) @(posedge clk_ring);
      #1.0;
      id = post(1'b0, 10'h003, 16'h0, 0);
      collect(id, r);
      if (edge_count <= 3) begin
        if (!r.immediate || r.status !== 2'd2)
          error($sformatf("request on edge %0d after the core reset: status %0d", edge_count, r.status));
      end else begin
        expect_status($sformatf("request on edge %0d after the core reset", edge_count), r, 2'd0);
        if (r.data !== 16'd1024) error("first read after core reset wrong");
      end
      wait_core_ready();
    end
  endtask

  task automatic ring_reset_mid_access(input int count);
    result_t     r;
    int          id;
    int          id_first;
    logic [15:0] value;

    for (int k = 0; k < count; k++) begin
      value = 16'($urandom);
      id = post(1'b1, 10'h008, value, 0);
      #($urandom_range(0, 500000) * 0.001);
      rst_ring_n = 1'b0;
      #($urandom_range(1000, 300000) * 0.001);
      after_ring_edge();
      rst_ring_n = 1'b1;

      // taken on the third edge after the rise, when the reset has ended
      repeat (2) @(posedge clk_ring);
      #1.0;
      id_first = post(1'b0, 10'h008, 16'h0, 0);
      collect(id, r);
      if (!r.lost && r.status !== 2'd0) error($sformatf("access around a ring reset: status %0d", r.status));
      collect(id_first, r);
      expect_status("first read after a ring reset", r, 2'd0);
      if (r.take_edge == 0) error("first read not taken");
      if (r.data !== value && r.data !== model[10'h008]) error("ring reset gave a third value");
      model[10'h008] = r.data;
      model_known[10'h008] = 1'b1;
    end
    check_model();
  endtask

  // A ring reset while the core holds its acknowledge and clk_core stands
  // still. The next access must wait for that acknowledge to fall.
  task automatic ring_reset_stale_ack();
    result_t r;
    int      id;
    int      id_next;

    id = post(1'b0, 10'h000, 16'h0, 0);
    wait (bridge_ack === 1'b1);
    if (band_model == 0) plc_running = 1'b0;
    else tp_running = 1'b0;
    after_ring_edge();
    rst_ring_n = 1'b0;
    #100.0;
    after_ring_edge();
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    #1.0;
    id_next = post(1'b0, 10'h007, 16'h0, 0);
    repeat (12) @(posedge clk_ring);
    plc_running = 1'b1;
    tp_running  = 1'b1;
    collect(id, r);
    collect(id_next, r);
    expect_status("read after a ring reset with the acknowledge high", r, 2'd0);
    if (r.data !== model[10'h007]) error($sformatf("read after a ring reset with the acknowledge high gave %04h", r.data));
  endtask

  // A short core reset just after the request rose, before the core side
  // took it. The core side must not run the access after its reset.
  task automatic core_reset_short(input int count);
    result_t r;
    int      id;

    for (int k = 0; k < count; k++) begin
      id = post(1'b1, 10'h003, 16'($urandom) | 16'h8000, 0);
      @(posedge bridge_req);
      #($urandom_range(0, 3000) * 0.001);
      core_reset_pulse($urandom_range(1000, 6000) * 0.001);
      collect(id, r);
      if (r.lost || r.status !== 2'd2) error($sformatf("short core reset: status %0d", r.status));
      wait_core_ready();
      check_read(10'h003, 16'd1024);
    end
  endtask

  task automatic ring_reset_edges();
    result_t r;
    int      lost_id;

    // driven for the second edge after the rise, which the port ignores
    after_ring_edge();
    rst_ring_n = 1'b0;
    #120.0;
    after_ring_edge();
    rst_ring_n = 1'b1;
    @(posedge clk_ring);
    #1.0;
    lost_id = post(1'b0, 10'h000, 16'h0, 0);
    collect(lost_id, r);
    if (!r.lost) error("request on the second edge after a ring reset was taken");
    access(1'b0, 10'h000, 16'h0, r);
    expect_status("request on the third edge after a ring reset", r, 2'd0);
  endtask

  task automatic soak(input int count);
    result_t     r;
    logic [9:0]  addr;
    logic        write;
    logic [15:0] value;
    int          pick;

    background_percent = 60;
    for (int k = 0; k < count; k++) begin
      pick = $urandom_range(0, 99);
      if (pick < 3) begin
        fork
          begin
            #($urandom_range(0, 2000) * 1.0);
            core_reset_pulse($urandom_range(5, 400) * 1.0);
          end
        join_none
      end else if (pick < 6) begin
        fork
          begin
            #($urandom_range(0, 2000) * 1.0);
            rst_ring_n = 1'b0;
            #($urandom_range(5, 400) * 1.0);
            rst_ring_n = 1'b1;
          end
        join_none
      end else if (pick < 9) begin
        if (sw_state != SW_SELECT && sw_state != SW_GUARD && rst_core_n) begin
          access(1'b1, 10'h001, 16'(1 - band_model), r);
          if (!r.lost && r.status == 2'd0 && core_fall_edge < r.take_edge - 1) begin
            band_model = 1 - band_model;
            model[10'h001] = 16'(band_model);
          end else if (r.lost) begin
            model_known[10'h001] = 1'b0;
          end
        end
      end

      write = 1'($urandom);
      case ($urandom_range(0, 3))
        0: addr = 10'h007;
        1: addr = 10'h008;
        2: addr = 10'h005;
        default: addr = 10'($urandom);
      endcase
      value = 16'($urandom);
      access(write, addr, value, r);
      if ($test$plusargs("trace") && (addr == 10'h007 || addr == 10'h008))
        $display("%0t soak %s %03h %04h: status %0d lost %b data %04h", $realtime, write ? "write" : "read",
                 addr, value, r.status, r.lost, r.data);
      // An access that a core reset overtook has no lasting effect, whatever
      // its status, and a read of it may show the value from before.
      if (!model.exists(addr) || core_fall_edge >= r.take_edge - 1) begin
      end else if (r.lost) begin
        if (write) model_known[addr] = 1'b0;
      end else if (r.status == 2'd0) begin
        if (write) begin
          model[addr] = value & model_mask[addr];
          model_known[addr] = 1'b1;
        end else if (model_known[addr] && r.data !== model[addr]) begin
          error($sformatf("soak read %03h gave %04h, expected %04h", addr, r.data, model[addr]));
        end else begin
          model[addr] = r.data;
          model_known[addr] = 1'b1;
        end
      end
      if (!r.lost && r.status == 2'd0 && !known_address(addr)) error("unknown address accepted");
    end
    // let the last forked resets end
    background_percent = 0;
    #3000.0;
    wait_switched();
    wait_core_ready();
    foreach (model[a]) begin
      access(1'b0, 10'(a), 16'h0, r);
      expect_status("read after soak", r, 2'd0);
      if (model_known[a] && r.data !== model[a])
        error($sformatf("after soak %03h reads %04h, expected %04h", a, r.data, model[a]));
      model[a] = r.data;
      model_known[a] = 1'b1;
    end
    band_model = model[10'h001][0];
  endtask

  // MAIN
  initial begin
    #($urandom_range(100, 300) * 1.0);
    rst_core_n = 1'b1;
    #($urandom_range(0, 100) * 1.0);
    rst_ring_n = 1'b1;
    wait_core_ready();

    basics();
    $display("basics done, %0d errors", errors);
    in_flight();
    $display("in-flight done, %0d errors", errors);
    prototype();
    $display("prototype done, %0d errors", errors);
    counters();
    saturation();
    $display("counters done, %0d errors", errors);
    band_switches(24);
    if (flushes != band_writes) error($sformatf("%0d flushes for %0d band writes", flushes, band_writes));
    $display("band switches done, %0d errors", errors);
    time_out();
    band_write(1, 20, 0, 1'b0);
    wait_switched();
    time_out();
    $display("time-out done, %0d errors", errors);
    core_reset_mid_access(30);
    core_reset_short(20);
    first_after_core_reset();
    $display("core reset done, %0d errors", errors);
    ring_reset_mid_access(30);
    ring_reset_edges();
    ring_reset_stale_ack();
    band_write(1 - band_model, 20, 0, 1'b0);
    wait_switched();
    ring_reset_stale_ack();
    $display("ring reset done, %0d errors", errors);
    soak(400);
    $display("soak done, %0d errors", errors);

    $display("tb_control: %0d accesses, %0d band switches checked, %0d prototype accesses",
             next_id, switches_checked, proto_accesses);
    for (int s = 0; s < 4; s++) begin
      if (latency_count[s] > 0)
        $display("  status %0d: %0d responses, %0d to %0d ring edges from request to answer",
                 s, latency_count[s], latency_min[s], latency_max[s]);
    end
    $display("  core side ready at most %0.1f ns after rst_core_n rises", ready_delay_max);
    $display("  done on an idle ring outside band switches: %0d to %0d edges on clk_plc, %0d to %0d on clk_tp",
             quiet_min[0], quiet_max[0], quiet_min[1], quiet_max[1]);
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < 80; n++) begin
        if (quiet_histogram[b][n] > 0) $display("    band %0d, %0d edges: %0d", b, n, quiet_histogram[b][n]);
      end
    end
    if (errors == 0) $display("PASS tb_control");
    else $display("FAIL tb_control (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_control (time limit)");
    $finish;
  end

endmodule
