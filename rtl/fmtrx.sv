// Melonite-FMTRX receive path: filter bank, timing loop, control and four equalizer partitions.
module fmtrx (
  input  logic        clk_plc,
  input  logic        clk_tp,
  input  logic        clk_scan,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  // ADC
  input  logic [11:0] adc_sample,
  input  logic        adc_valid,

  // SYMBOLS
  output logic        sym_valid,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic [3:0]  sym_index,
  input  logic        sym_ready,

  // RING
  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_node,
  input  logic [9:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  input  logic [1:0]  ring_in_status,
  output logic        ring_out_valid,
  output logic        ring_out_resp,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_node,
  output logic [9:0]  ring_out_addr,
  output logic [15:0] ring_out_data,
  output logic [1:0]  ring_out_status,

  // TEST
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_ring_int;
  logic core_rst_n;
  logic ring_rst_n;
  logic band_select;
  logic select_active;

  clock_mux u_clock_mux (
    .clk_plc       (clk_plc),
    .clk_tp        (clk_tp),
    .clk_scan      (clk_scan),
    .clk_ring      (clk_ring),
    .rst_n         (rst_core_n),
    .select        (band_select),
    .scan_mode     (scan_mode),
    .clk_core      (clk_core),
    .clk_ring_int  (clk_ring_int),
    .select_active (select_active)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring_int),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n)
  );

  // REGION RESETS
  // core_rst_n reaches only registered copies, one for each unit and strip
  // stage here and one for each unit inside the filter bank, so that every
  // reset net stays within its region. Every copy releases one cycle after
  // core_rst_n, so all regions leave reset together.
  localparam int COPIES = 15;

  logic [COPIES-1:0] region_rst_n;
  logic              adc_rst_n;
  logic              ctrl_rst_n;
  logic              loop_rst_n;
  logic              launch_rst_n;
  logic              ted_land_rst_n;
  logic              sym_land_rst_n;
  logic              merge_rst_n;
  logic              forward_rst_n [4];
  logic              return_rst_n [4];

  for (genvar k = 0; k < COPIES; k++) begin : g_region_reset
    reset_pipe u_reset (
      .clk       (clk_core),
      .rst_in_n  (core_rst_n),
      .scan_mode (scan_mode),
      .rst_out_n (region_rst_n[k])
    );
  end

  assign adc_rst_n      = region_rst_n[0];
  assign ctrl_rst_n     = region_rst_n[1];
  assign loop_rst_n     = region_rst_n[2];
  assign launch_rst_n   = region_rst_n[3];
  assign ted_land_rst_n = region_rst_n[4];
  assign sym_land_rst_n = region_rst_n[5];
  assign merge_rst_n    = region_rst_n[6];

  for (genvar j = 0; j < 4; j++) begin : g_strip_reset
    assign forward_rst_n[j] = region_rst_n[7 + j];
    assign return_rst_n[j]  = region_rst_n[11 + j];
  end

  // RING NODE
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
  logic        bridge_open;
  logic        bridge_idle;

  top_ring_port u_ring_port (
    .clk             (clk_ring_int),
    .rst_n           (ring_rst_n),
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

  ring_node u_ring_node (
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
    .bridge_status   (bridge_status),
    .bridge_open     (bridge_open),
    .bridge_idle     (bridge_idle)
  );

  // CONTROL
  logic        fb_run;
  logic        fb_band;
  logic        proto_req;
  logic        proto_write;
  logic [8:0]  proto_addr;
  logic [15:0] proto_wdata;
  logic        proto_done;
  logic [15:0] proto_rdata;
  logic        fb_running;
  logic        adc_enable;
  logic        sym_enable;            // the merge takes merge_enable instead
  logic        sym_flush;             // the merge takes merge_flush instead
  logic        unused_controls;
  logic        cfg_band;
  logic        cfg_adapt;
  logic [3:0]  cfg_step_ff;
  logic [3:0]  cfg_step_fb;
  logic        cfg_clear;
  logic        cfg_clear_band;
  logic        clear_busy;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic        round_start;
  logic        merge_flush;
  logic        merge_enable;
  logic        merge_round_start;
  logic        fifo_drop;
  logic        slip_drop;
  logic        idle_round;
  logic        sample_valid;
  logic        delivery;

  core_ctrl u_core_ctrl (
    .clk            (clk_core),
    .rst_n          (ctrl_rst_n),
    .test_enable    (scan_en),
    .bridge_req     (bridge_req),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_status  (bridge_status),
    .bridge_open    (bridge_open),
    .bridge_idle    (bridge_idle),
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
    .sample_valid   (sample_valid),
    .delivery       (delivery),
    .merge_flush    (merge_flush),
    .merge_enable   (merge_enable),
    .merge_round_start (merge_round_start),
    .fifo_drop      (fifo_drop),
    .slip_drop      (slip_drop),
    .idle_round     (idle_round)
  );

  assign unused_controls = sym_enable ^ sym_flush;

  // ADC PORT AND FILTER BANK
  logic [11:0] sample;
  logic        fb_out_valid;
  logic [3:0]  fb_out_index;
  logic        fb_out_frame_odd;
  logic [15:0] fb_out_i;
  logic [15:0] fb_out_q;

  top_adc_port u_adc_port (
    .clk          (clk_core),
    .rst_n        (adc_rst_n),
    .adc_valid    (adc_valid),
    .adc_sample   (adc_sample),
    .enable       (adc_enable),
    .sample_valid (sample_valid),
    .sample       (sample)
  );

  fb_filter_bank u_filter_bank (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .test_enable   (scan_en),
    .run           (fb_run),
    .band          (fb_band),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .proto_req     (proto_req),
    .proto_write   (proto_write),
    .proto_addr    (proto_addr),
    .proto_wdata   (proto_wdata),
    .proto_done    (proto_done),
    .proto_rdata   (proto_rdata),
    .out_valid     (fb_out_valid),
    .out_index     (fb_out_index),
    .out_frame_odd (fb_out_frame_odd),
    .out_i         (fb_out_i),
    .out_q         (fb_out_q),
    .running       (fb_running)
  );

  // TIMING LOOP
  // A round is delivered with the last subchannel of an odd frame. The loop
  // answers with round_start a fixed five cycles later, behind that sample.
  logic [2:0]  tl_step;
  logic [9:0]  tl_mu;
  logic [3:0]  ted_valid;
  logic [63:0] ted_sum;

  assign delivery = fb_out_valid & (fb_out_index == 4'd15) & fb_out_frame_odd;

  // ROUND SETTINGS
  // The band and the adaptation enable of a round are taken with its
  // delivery, in the cycle in which the loop samples the enable, and reach
  // the partitions with that round's round_start. A write in the five cycles
  // between them would otherwise give the loop and the partitions different
  // values, and let a round of the old band adapt the new band's taps.
  logic round_band;
  logic round_adapt;

  always_ff @(posedge clk_core or negedge launch_rst_n) begin
    if (!launch_rst_n) begin
      round_band  <= 1'b0;
      round_adapt <= 1'b0;
    end else if (delivery) begin
      round_band  <= cfg_band;
      round_adapt <= cfg_adapt;
    end
  end

  timing_loop u_timing_loop (
    .clk         (clk_core),
    .rst_n       (loop_rst_n),
    .test_enable (scan_en),
    .run         (fb_run),
    .delivery    (delivery),
    .freeze      (~cfg_adapt | clear_busy),
    .kp          (loop_kp),
    .ki          (loop_ki),
    .ted_valid   (ted_valid),
    .ted_sum     (ted_sum),
    .round_start (round_start),
    .tl_step     (tl_step),
    .tl_mu       (tl_mu),
    .slip_drop   (slip_drop),
    .idle_round  (idle_round)
  );

  // FORWARD STRIP
  // Launch registers in the west column, then one capture register next to
  // each partition, so every partition input is two cycles behind its source.
  // Only the valid, strobe, configuration and reset bits are reset. The
  // samples, index, step and phase travel without one, because the partition
  // reads them only with sub_valid or round_start.
  logic [14:0] forward_launch;
  logic [48:0] forward_launch_data;
  logic [14:0] forward_eq [4];
  logic [48:0] forward_data_eq [4];

  top_pipe #(.WIDTH(15), .DEPTH(1)) u_fwd_launch (
    .clk   (clk_core),
    .rst_n (launch_rst_n),
    .d     ({1'b1, round_start, fb_out_valid,
             round_band, round_adapt, cfg_step_ff, cfg_step_fb, cfg_clear, cfg_clear_band}),
    .q     (forward_launch)
  );

  // The launch stage loads only with a sample or a round start. The stages
  // beside the partitions stay on the free clock, because each spreads along
  // a partition edge and a gate there lengthened its branch to 3.3 to 4.3 ns.
  logic launch_data_clock;

  clock_gate u_fwd_launch_gate (
    .clk         (clk_core),
    .enable      (round_start | fb_out_valid),
    .test_enable (scan_en),
    .gated_clk   (launch_data_clock)
  );

  top_pipe #(.WIDTH(49), .DEPTH(1), .RESET(1'b0)) u_fwd_launch_data (
    .clk   (launch_data_clock),
    .rst_n (launch_rst_n),
    .d     ({tl_step, tl_mu, fb_out_index, fb_out_i, fb_out_q}),
    .q     (forward_launch_data)
  );

  // PARTITION OUTPUTS
  logic        eq_clear_busy [4];
  logic        eq_ted_valid [4];
  logic [15:0] eq_ted_sum [4];
  logic        eq_sym_valid [4];
  logic [3:0]  eq_sym_index [4];
  logic [11:0] eq_sym_i [4];
  logic [11:0] eq_sym_q [4];
  logic [2:0]  return_eq [4];
  logic [43:0] return_data_eq [4];

  // PARTITION 0
  top_pipe #(.WIDTH(15), .DEPTH(1)) u_fwd_eq0 (
    .clk   (clk_core),
    .rst_n (forward_rst_n[0]),
    .d     (forward_launch),
    .q     (forward_eq[0])
  );

  top_pipe #(.WIDTH(49), .DEPTH(1), .RESET(1'b0)) u_fwd_data_eq0 (
    .clk   (clk_core),
    .rst_n (forward_rst_n[0]),
    .d     (forward_launch_data),
    .q     (forward_data_eq[0])
  );

  fmtrx_eq u_eq0 (
    .clk_core       (clk_core),
    .rst_n          (forward_eq[0][14]),
    .eq_index       (2'd0),
    .round_start    (forward_eq[0][13]),
    .tl_step        (forward_data_eq[0][48:46]),
    .tl_mu          (forward_data_eq[0][45:36]),
    .sub_valid      (forward_eq[0][12]),
    .sub_index      (forward_data_eq[0][35:32]),
    .sub_i          (forward_data_eq[0][31:16]),
    .sub_q          (forward_data_eq[0][15:0]),
    .cfg_band       (forward_eq[0][11]),
    .cfg_adapt      (forward_eq[0][10]),
    .cfg_step_ff    (forward_eq[0][9:6]),
    .cfg_step_fb    (forward_eq[0][5:2]),
    .cfg_clear      (forward_eq[0][1]),
    .cfg_clear_band (forward_eq[0][0]),
    .clear_busy     (eq_clear_busy[0]),
    .ted_valid      (eq_ted_valid[0]),
    .ted_sum        (eq_ted_sum[0]),
    .eq_sym_valid   (eq_sym_valid[0]),
    .eq_sym_index   (eq_sym_index[0]),
    .eq_sym_i       (eq_sym_i[0]),
    .eq_sym_q       (eq_sym_q[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  top_pipe #(.WIDTH(3), .DEPTH(1)) u_ret_eq0 (
    .clk   (clk_core),
    .rst_n (return_rst_n[0]),
    .d     ({eq_clear_busy[0], eq_ted_valid[0], eq_sym_valid[0]}),
    .q     (return_eq[0])
  );

  top_pipe #(.WIDTH(44), .DEPTH(1), .RESET(1'b0)) u_ret_data_eq0 (
    .clk   (clk_core),
    .rst_n (return_rst_n[0]),
    .d     ({eq_ted_sum[0], eq_sym_index[0], eq_sym_i[0], eq_sym_q[0]}),
    .q     (return_data_eq[0])
  );

  // PARTITION 1
  top_pipe #(.WIDTH(15), .DEPTH(1)) u_fwd_eq1 (
    .clk   (clk_core),
    .rst_n (forward_rst_n[1]),
    .d     (forward_launch),
    .q     (forward_eq[1])
  );

  top_pipe #(.WIDTH(49), .DEPTH(1), .RESET(1'b0)) u_fwd_data_eq1 (
    .clk   (clk_core),
    .rst_n (forward_rst_n[1]),
    .d     (forward_launch_data),
    .q     (forward_data_eq[1])
  );

  fmtrx_eq u_eq1 (
    .clk_core       (clk_core),
    .rst_n          (forward_eq[1][14]),
    .eq_index       (2'd1),
    .round_start    (forward_eq[1][13]),
    .tl_step        (forward_data_eq[1][48:46]),
    .tl_mu          (forward_data_eq[1][45:36]),
    .sub_valid      (forward_eq[1][12]),
    .sub_index      (forward_data_eq[1][35:32]),
    .sub_i          (forward_data_eq[1][31:16]),
    .sub_q          (forward_data_eq[1][15:0]),
    .cfg_band       (forward_eq[1][11]),
    .cfg_adapt      (forward_eq[1][10]),
    .cfg_step_ff    (forward_eq[1][9:6]),
    .cfg_step_fb    (forward_eq[1][5:2]),
    .cfg_clear      (forward_eq[1][1]),
    .cfg_clear_band (forward_eq[1][0]),
    .clear_busy     (eq_clear_busy[1]),
    .ted_valid      (eq_ted_valid[1]),
    .ted_sum        (eq_ted_sum[1]),
    .eq_sym_valid   (eq_sym_valid[1]),
    .eq_sym_index   (eq_sym_index[1]),
    .eq_sym_i       (eq_sym_i[1]),
    .eq_sym_q       (eq_sym_q[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  top_pipe #(.WIDTH(3), .DEPTH(1)) u_ret_eq1 (
    .clk   (clk_core),
    .rst_n (return_rst_n[1]),
    .d     ({eq_clear_busy[1], eq_ted_valid[1], eq_sym_valid[1]}),
    .q     (return_eq[1])
  );

  top_pipe #(.WIDTH(44), .DEPTH(1), .RESET(1'b0)) u_ret_data_eq1 (
    .clk   (clk_core),
    .rst_n (return_rst_n[1]),
    .d     ({eq_ted_sum[1], eq_sym_index[1], eq_sym_i[1], eq_sym_q[1]}),
    .q     (return_data_eq[1])
  );

  // PARTITION 2
  top_pipe #(.WIDTH(15), .DEPTH(1)) u_fwd_eq2 (
    .clk   (clk_core),
    .rst_n (forward_rst_n[2]),
    .d     (forward_launch),
    .q     (forward_eq[2])
  );

  top_pipe #(.WIDTH(49), .DEPTH(1), .RESET(1'b0)) u_fwd_data_eq2 (
    .clk   (clk_core),
    .rst_n (forward_rst_n[2]),
    .d     (forward_launch_data),
    .q     (forward_data_eq[2])
  );

  fmtrx_eq u_eq2 (
    .clk_core       (clk_core),
    .rst_n          (forward_eq[2][14]),
    .eq_index       (2'd2),
    .round_start    (forward_eq[2][13]),
    .tl_step        (forward_data_eq[2][48:46]),
    .tl_mu          (forward_data_eq[2][45:36]),
    .sub_valid      (forward_eq[2][12]),
    .sub_index      (forward_data_eq[2][35:32]),
    .sub_i          (forward_data_eq[2][31:16]),
    .sub_q          (forward_data_eq[2][15:0]),
    .cfg_band       (forward_eq[2][11]),
    .cfg_adapt      (forward_eq[2][10]),
    .cfg_step_ff    (forward_eq[2][9:6]),
    .cfg_step_fb    (forward_eq[2][5:2]),
    .cfg_clear      (forward_eq[2][1]),
    .cfg_clear_band (forward_eq[2][0]),
    .clear_busy     (eq_clear_busy[2]),
    .ted_valid      (eq_ted_valid[2]),
    .ted_sum        (eq_ted_sum[2]),
    .eq_sym_valid   (eq_sym_valid[2]),
    .eq_sym_index   (eq_sym_index[2]),
    .eq_sym_i       (eq_sym_i[2]),
    .eq_sym_q       (eq_sym_q[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  top_pipe #(.WIDTH(3), .DEPTH(1)) u_ret_eq2 (
    .clk   (clk_core),
    .rst_n (return_rst_n[2]),
    .d     ({eq_clear_busy[2], eq_ted_valid[2], eq_sym_valid[2]}),
    .q     (return_eq[2])
  );

  top_pipe #(.WIDTH(44), .DEPTH(1), .RESET(1'b0)) u_ret_data_eq2 (
    .clk   (clk_core),
    .rst_n (return_rst_n[2]),
    .d     ({eq_ted_sum[2], eq_sym_index[2], eq_sym_i[2], eq_sym_q[2]}),
    .q     (return_data_eq[2])
  );

  // PARTITION 3
  top_pipe #(.WIDTH(15), .DEPTH(1)) u_fwd_eq3 (
    .clk   (clk_core),
    .rst_n (forward_rst_n[3]),
    .d     (forward_launch),
    .q     (forward_eq[3])
  );

  top_pipe #(.WIDTH(49), .DEPTH(1), .RESET(1'b0)) u_fwd_data_eq3 (
    .clk   (clk_core),
    .rst_n (forward_rst_n[3]),
    .d     (forward_launch_data),
    .q     (forward_data_eq[3])
  );

  fmtrx_eq u_eq3 (
    .clk_core       (clk_core),
    .rst_n          (forward_eq[3][14]),
    .eq_index       (2'd3),
    .round_start    (forward_eq[3][13]),
    .tl_step        (forward_data_eq[3][48:46]),
    .tl_mu          (forward_data_eq[3][45:36]),
    .sub_valid      (forward_eq[3][12]),
    .sub_index      (forward_data_eq[3][35:32]),
    .sub_i          (forward_data_eq[3][31:16]),
    .sub_q          (forward_data_eq[3][15:0]),
    .cfg_band       (forward_eq[3][11]),
    .cfg_adapt      (forward_eq[3][10]),
    .cfg_step_ff    (forward_eq[3][9:6]),
    .cfg_step_fb    (forward_eq[3][5:2]),
    .cfg_clear      (forward_eq[3][1]),
    .cfg_clear_band (forward_eq[3][0]),
    .clear_busy     (eq_clear_busy[3]),
    .ted_valid      (eq_ted_valid[3]),
    .ted_sum        (eq_ted_sum[3]),
    .eq_sym_valid   (eq_sym_valid[3]),
    .eq_sym_index   (eq_sym_index[3]),
    .eq_sym_i       (eq_sym_i[3]),
    .eq_sym_q       (eq_sym_q[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  top_pipe #(.WIDTH(3), .DEPTH(1)) u_ret_eq3 (
    .clk   (clk_core),
    .rst_n (return_rst_n[3]),
    .d     ({eq_clear_busy[3], eq_ted_valid[3], eq_sym_valid[3]}),
    .q     (return_eq[3])
  );

  top_pipe #(.WIDTH(44), .DEPTH(1), .RESET(1'b0)) u_ret_data_eq3 (
    .clk   (clk_core),
    .rst_n (return_rst_n[3]),
    .d     ({eq_ted_sum[3], eq_sym_index[3], eq_sym_i[3], eq_sym_q[3]}),
    .q     (return_data_eq[3])
  );

  // RETURN LANDING
  // The second return stage sits at the destination: timing errors and
  // clear status in the west column, symbols in the east strip.
  logic [7:0]   ted_land;
  logic [63:0]  ted_land_data;
  logic [3:0]   sym_land;
  logic [111:0] sym_land_data;
  logic [3:0]   land_clear_busy;
  logic [3:0]   land_sym_valid;
  logic [15:0]  land_sym_index;
  logic [47:0]  land_sym_i;
  logic [47:0]  land_sym_q;

  top_pipe #(.WIDTH(8), .DEPTH(1)) u_ted_land (
    .clk   (clk_core),
    .rst_n (ted_land_rst_n),
    .d     ({return_eq[3][2:1], return_eq[2][2:1], return_eq[1][2:1], return_eq[0][2:1]}),
    .q     (ted_land)
  );

  // The landing data loads only with a valid bit of some partition, and
  // its readers take each partition's field only with that bit.
  logic ted_land_clock;
  logic sym_land_clock;

  clock_gate u_ted_land_gate (
    .clk         (clk_core),
    .enable      (return_eq[3][1] | return_eq[2][1] | return_eq[1][1] | return_eq[0][1]),
    .test_enable (scan_en),
    .gated_clk   (ted_land_clock)
  );

  clock_gate u_sym_land_gate (
    .clk         (clk_core),
    .enable      (return_eq[3][0] | return_eq[2][0] | return_eq[1][0] | return_eq[0][0]),
    .test_enable (scan_en),
    .gated_clk   (sym_land_clock)
  );

  top_pipe #(.WIDTH(64), .DEPTH(1), .RESET(1'b0)) u_ted_land_data (
    .clk   (ted_land_clock),
    .rst_n (ted_land_rst_n),
    .d     ({return_data_eq[3][43:28], return_data_eq[2][43:28], return_data_eq[1][43:28], return_data_eq[0][43:28]}),
    .q     (ted_land_data)
  );

  top_pipe #(.WIDTH(4), .DEPTH(1)) u_sym_land (
    .clk   (clk_core),
    .rst_n (sym_land_rst_n),
    .d     ({return_eq[3][0], return_eq[2][0], return_eq[1][0], return_eq[0][0]}),
    .q     (sym_land)
  );

  top_pipe #(.WIDTH(112), .DEPTH(1), .RESET(1'b0)) u_sym_land_data (
    .clk   (sym_land_clock),
    .rst_n (sym_land_rst_n),
    .d     ({return_data_eq[3][27:0], return_data_eq[2][27:0], return_data_eq[1][27:0], return_data_eq[0][27:0]}),
    .q     (sym_land_data)
  );

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      land_clear_busy[j]       = ted_land[2*j + 1];
      ted_valid[j]             = ted_land[2*j];
      ted_sum[16*j +: 16]      = ted_land_data[16*j +: 16];
      land_sym_valid[j]        = sym_land[j];
      land_sym_index[4*j +: 4] = sym_land_data[28*j + 24 +: 4];
      land_sym_i[12*j +: 12]   = sym_land_data[28*j + 12 +: 12];
      land_sym_q[12*j +: 12]   = sym_land_data[28*j +: 12];
    end
  end

  assign clear_busy = |land_clear_busy;

  // MERGE CONTROLS
  // The flush, the output enable and round_start land beside the merge, two
  // cycles after they leave control. All three are delayed alike, so the
  // merge sees them in the same order as before and only the symbol age that
  // marks a round changes by two cycles.
  logic [2:0] merge_controls;

  top_pipe #(.WIDTH(3), .DEPTH(1)) u_sym_land_controls (
    .clk   (clk_core),
    .rst_n (sym_land_rst_n),
    .d     ({merge_flush, merge_enable, merge_round_start}),
    .q     (merge_controls)
  );

  // SYMBOL MERGE
  symbol_merge #(.FIRST_AGE(59)) u_symbol_merge (
    .clk         (clk_core),
    .rst_n       (merge_rst_n),
    .test_enable (scan_en),
    .flush       (merge_controls[2]),
    .enable      (merge_controls[1]),
    .round_start (merge_controls[0]),
    .in_valid    (land_sym_valid),
    .in_index    (land_sym_index),
    .in_i        (land_sym_i),
    .in_q        (land_sym_q),
    .sym_ready   (sym_ready),
    .sym_valid   (sym_valid),
    .sym_index   (sym_index),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .fifo_drop   (fifo_drop)
  );

endmodule
