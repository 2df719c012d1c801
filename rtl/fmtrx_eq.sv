// Equalizer partition: four interleaved subchannels from input buffer to slicer.
module fmtrx_eq #(
  parameter int EQ_TAPS = 12
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [1:0]  eq_index,
  input  logic        round_start,
  input  logic [2:0]  tl_step,
  input  logic [9:0]  tl_mu,
  input  logic        sub_valid,
  input  logic [3:0]  sub_index,
  input  logic [15:0] sub_i,
  input  logic [15:0] sub_q,
  input  logic        cfg_band,
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_step_ff,
  input  logic [3:0]  cfg_step_fb,
  input  logic        cfg_clear,
  input  logic        cfg_clear_band,
  output logic        clear_busy,
  output logic        ted_valid,
  output logic [15:0] ted_sum,
  output logic        eq_sym_valid,
  output logic [3:0]  eq_sym_index,
  output logic [11:0] eq_sym_i,
  output logic [11:0] eq_sym_q,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  if (EQ_TAPS < 8 || EQ_TAPS > 14) begin : g_taps_out_of_range
    $error("EQ_TAPS must lie in 8..14");
  end

  // INPUT REGISTERS
  logic        round_start_q;
  logic [2:0]  tl_step_q;
  logic [9:0]  tl_mu_q;
  logic        sample_valid;
  logic [1:0]  sample_slot;
  logic [31:0] sample_data;
  logic        band_q;
  logic        adapt_q;
  logic [3:0]  step_ff_q;
  logic [3:0]  step_fb_q;
  logic        clear_q;
  logic        clear_band_q;
  logic [1:0]  index_q;
  logic        sample_take;

  assign sample_take = sub_valid && (sub_index[1:0] == eq_index);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      round_start_q <= 1'b0;
      sample_valid <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      round_start_q <= round_start;
      sample_valid <= sample_take;
      clear_q <= cfg_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    clear_band_q <= cfg_clear_band;
    index_q <= eq_index;
  end

  // Samples of the other partitions are not taken.
  logic sample_clock;

  clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (sample_take),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_slot <= sub_index[3:2];
    sample_data <= {sub_i, sub_q};
  end

  // The round settings are only read with round_start.
  logic round_clock;

  clock_gate u_round_gate (
    .clk         (clk_core),
    .enable      (round_start),
    .test_enable (scan_en),
    .gated_clk   (round_clock)
  );

  always_ff @(posedge round_clock) begin
    tl_step_q <= tl_step;
    tl_mu_q <= tl_mu;
    band_q <= cfg_band;
    adapt_q <= cfg_adapt;
    step_ff_q <= cfg_step_ff;
    step_fb_q <= cfg_step_fb;
  end

  // CONTROL
  logic [3:0]  base;
  logic        base_zero;
  logic [9:0]  mu;
  logic [11:0] delay;
  logic [9:0]  round_config;
  logic [1:0]  farrow_slot;
  logic        slot_start;
  logic        clear_write;
  logic [7:0]  clear_address;

  eq_control u_control (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .eq_index       (index_q),
    .round_start    (round_start_q),
    .tl_step        (tl_step_q),
    .tl_mu          (tl_mu_q),
    .cfg_band       (band_q),
    .cfg_adapt      (adapt_q),
    .cfg_step_ff    (step_ff_q),
    .cfg_step_fb    (step_fb_q),
    .cfg_clear      (clear_q),
    .cfg_clear_band (clear_band_q),
    .base           (base),
    .base_zero      (base_zero),
    .mu             (mu),
    .delay          (delay),
    .round_config   (round_config),
    .slot           (farrow_slot),
    .slot_start     (slot_start),
    .clear_busy     (clear_busy),
    .clear_write    (clear_write),
    .clear_address  (clear_address)
  );

  // SLOT TIMING
  // One delay line serves every unit. It stops once the last slot start has left it.
  localparam int SLOT_DEPTH = 46 - EQ_TAPS;

  logic [SLOT_DEPTH:1] slot_delay;
  logic                slot_clock;

  clock_gate u_slot_gate (
    .clk         (clk_core),
    .enable      (slot_start || (|slot_delay) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (!rst_n) begin
      slot_delay <= '0;
    end else begin
      slot_delay <= {slot_delay[SLOT_DEPTH-1:1], slot_start};
    end
  end

  // INPUT BUFFER
  logic [3:0]  read_entry;
  logic [31:0] read_sample;

  eq_input_buffer u_buffer (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .write_valid (sample_valid),
    .write_slot  (sample_slot),
    .write_data  (sample_data),
    .read_slot   (farrow_slot),
    .read_entry  (read_entry),
    .read_data   (read_sample)
  );

  // INTERPOLATION
  logic               shared_issue;
  logic signed [16:0] shared_a1;
  logic signed [16:0] shared_a2;
  logic signed [15:0] shared_b1;
  logic signed [15:0] shared_b2;
  logic signed [37:0] shared_product_1;
  logic signed [37:0] shared_product_2;
  logic signed [15:0] early_i;
  logic signed [15:0] early_q;
  logic signed [15:0] late_i;
  logic signed [15:0] late_q;

  eq_farrow u_farrow (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .slot_start   (slot_start),
    .slot_delay   (slot_delay[18:1]),
    .base         (base),
    .base_zero    (base_zero),
    .mu           (mu),
    .read_entry   (read_entry),
    .read_data    (read_sample),
    .early_i      (early_i),
    .early_q      (early_q),
    .late_i       (late_i),
    .late_q       (late_q),
    .shared_issue (shared_issue),
    .shared_a1    (shared_a1),
    .shared_a2    (shared_a2),
    .shared_b1    (shared_b1),
    .shared_b2    (shared_b2),
    .product_i    (shared_product_1),
    .product_q    (shared_product_2)
  );

  // DEROTATION AND TIMING ERROR
  logic [1:0]         stage_slot;
  logic [9:0]         stage_config;
  logic signed [11:0] early_rotated_i;
  logic signed [11:0] early_rotated_q;
  logic signed [11:0] late_rotated_i;
  logic signed [11:0] late_rotated_q;

  eq_derotator u_derotator (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .eq_index        (index_q),
    .slot_delay      (slot_delay[26:1]),
    .slot            (farrow_slot),
    .delay           (delay),
    .round_config    (round_config),
    .early_i         (early_i),
    .early_q         (early_q),
    .late_i          (late_i),
    .late_q          (late_q),
    .stage_slot      (stage_slot),
    .stage_config    (stage_config),
    .early_rotated_i (early_rotated_i),
    .early_rotated_q (early_rotated_q),
    .late_rotated_i  (late_rotated_i),
    .late_rotated_q  (late_rotated_q),
    .ted_valid       (ted_valid),
    .ted_sum         (ted_sum),
    .shared_issue    (shared_issue),
    .shared_a1       (shared_a1),
    .shared_a2       (shared_a2),
    .shared_b1       (shared_b1),
    .shared_b2       (shared_b2),
    .product_1       (shared_product_1),
    .product_2       (shared_product_2)
  );

  // TAPS AND SLICER
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data_re;
  logic [31:0] read_data_im;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data_re;
  logic [31:0] write_data_im;
  logic [31:0] write_mask;

  eq_taps #(.EQ_TAPS(EQ_TAPS)) u_taps (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .eq_index      (index_q),
    .slot_delay    (slot_delay),
    .stage_slot    (stage_slot),
    .stage_config  (stage_config),
    .early_i       (early_rotated_i),
    .early_q       (early_rotated_q),
    .late_i        (late_rotated_i),
    .late_q        (late_rotated_q),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data_re  (read_data_re),
    .read_data_im  (read_data_im),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data_re (write_data_re),
    .write_data_im (write_data_im),
    .write_mask    (write_mask),
    .sym_valid     (eq_sym_valid),
    .sym_index     (eq_sym_index),
    .sym_i         (eq_sym_i),
    .sym_q         (eq_sym_q)
  );

  // TAP MEMORIES
  sram_tp_256x32 u_taps_re (
    .clk           (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_re),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data_re),
    .write_mask    (write_mask)
  );

  sram_tp_256x32 u_taps_im (
    .clk           (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_im),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data_im),
    .write_mask    (write_mask)
  );

  // SCAN
  // Chains are stitched after placement, so the partition's scan outputs are held low here.
  logic unused_scan;

  assign unused_scan = scan_mode ^ (^scan_in);
  assign scan_out = 4'd0;

endmodule
