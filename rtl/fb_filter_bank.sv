// Polyphase filter bank: 12-bit ADC samples in, 16 complex subchannels out.
module fb_filter_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode = 1'b0,  // selects the reset bypass of every copy below
  input  logic        test_enable,
  input  logic        run,
  input  logic        band,
  input  logic        sample_valid,
  input  logic [11:0] sample,
  input  logic        proto_req,
  input  logic        proto_write,
  input  logic [8:0]  proto_addr,
  input  logic [15:0] proto_wdata,
  output logic        proto_done,
  output logic [15:0] proto_rdata,
  output logic        out_valid,
  output logic [3:0]  out_index,
  output logic        out_frame_odd,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        running
);

  // RESETS
  // Each unit takes its own registered copy of rst_n, which is placed with
  // it. This one serves the read control and both stores, and the MAC array,
  // the DFT and the output stage hold theirs. In scan mode every copy passes
  // rst_n, through a mux cell that synthesis keeps as it is.
  logic read_reset_held;
  logic stores_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reset_held <= 1'b0;
    end else begin
      read_reset_held <= 1'b1;
    end
  end

  sg13g2_mux2_2 u_read_reset_bypass (
    .X  (stores_rst_n),
    .A0 (read_reset_held),
    .A1 (rst_n),
    .S  (scan_mode)
  );

  // STATUS
  always_ff @(posedge clk or negedge stores_rst_n) begin
    if (!stores_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= run;
    end
  end

  // FRAME START
  // Reads of a frame start four cycles after its last sample, when the write
  // buffer has surely put the last pair into the sample store.
  logic       frame_done;
  logic [2:0] start_delay;
  logic       read_start;
  logic       read_active;
  logic [4:0] read_count;             // {group, tap index}
  logic [3:0] fill;                   // frames started since run rose, up to 15
  logic [3:0] read_frame;
  logic       read_band;

  assign read_start = start_delay[2];

  always_ff @(posedge clk or negedge stores_rst_n) begin
    if (!stores_rst_n) begin
      start_delay <= 3'd0;
      read_active <= 1'b0;
      read_count  <= 5'd0;
      fill        <= 4'd0;
      read_frame  <= 4'd0;
      read_band   <= 1'b0;
    end else if (!run) begin
      start_delay <= 3'd0;
      read_active <= 1'b0;
      read_count  <= 5'd0;
      fill        <= 4'd0;
      read_frame  <= 4'd0;
    end else begin
      start_delay <= {start_delay[1:0], frame_done};
      if (read_start) begin
        read_active <= 1'b1;
        read_count  <= 5'd0;
        read_frame  <= fill;
        read_band   <= band;
        if (fill != 4'd15) begin
          fill <= fill + 4'd1;
        end
      end else if (read_active) begin
        read_active <= read_count != 5'd31;
        read_count  <= read_count + 5'd1;
      end
    end
  end

  // Samples 16m+8-8g-32k to 16m+15-8g-32k are read for group g and tap k.
  // They lie before the first sample when g + 4k > 2m + 1.
  logic [4:0] read_age;
  logic       read_zero;

  assign read_age  = 5'(read_count[4:3]) + {read_count[2:0], 2'b00};
  assign read_zero = read_age > {read_frame, 1'b1};

  // LANE LOAD
  // Samples and taps reach the lane registers two cycles after the read and
  // the lanes one cycle later. Each lane of the sample side and of the MAC
  // array's tap stage has a gate of its own on the same enable, so each
  // gated branch stays beside its lane.
  logic [2:0] lane_valid;

  always_ff @(posedge clk or negedge stores_rst_n) begin
    if (!stores_rst_n) begin
      lane_valid <= 3'd0;
    end else if (!run) begin
      lane_valid <= 3'd0;
    end else begin
      lane_valid <= {lane_valid[1:0], read_active};
    end
  end

  // SAMPLE STORE
  logic [95:0] lane_samples;

  fb_sample_store u_sample_store (
    .clk           (clk),
    .rst_n         (stores_rst_n),
    .test_enable   (test_enable),
    .lane_load     (lane_valid[1]),
    .run           (run),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .frame_done    (frame_done),
    .read_start    (read_start),
    .read_active   (read_active),
    .read_last_tap (read_count[2:0] == 3'd7),
    .read_zero     (read_zero),
    .lane_samples  (lane_samples)
  );

  // TAP STORE
  // Taps are read in the same cycle as the samples and pass one more
  // register at the MAC array, so both reach the lanes together.
  logic [127:0] lane_taps;

  fb_tap_store u_tap_store (
    .clk          (clk),
    .rst_n        (stores_rst_n),
    .test_enable  (test_enable),
    .run          (run),
    .read_enable  (read_active),
    .read_zero    (read_zero),
    .read_address ({read_band, read_count}),
    .proto_req    (proto_req),
    .proto_write  (proto_write),
    .proto_addr   (proto_addr),
    .proto_wdata  (proto_wdata),
    .proto_done   (proto_done),
    .proto_rdata  (proto_rdata),
    .lane_taps    (lane_taps)
  );

  // MAC ARRAY
  logic [4:0] lane_count [3];

  always_ff @(posedge clk) begin
    lane_count[0] <= read_count;
    lane_count[1] <= lane_count[0];
    lane_count[2] <= lane_count[1];
  end

  logic         branch_valid;
  logic [1:0]   branch_group;
  logic [143:0] branches;

  fb_mac_array u_mac_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .test_enable  (test_enable),
    .tap_load     (lane_valid[1]),
    .run          (run),
    .lane_samples (lane_samples),
    .lane_taps    (lane_taps),
    .valid        (lane_valid[2]),
    .group        (lane_count[2][4:3]),
    .tap_index    (lane_count[2][2:0]),
    .branch_valid (branch_valid),
    .branch_group (branch_group),
    .branches     (branches)
  );

  // DFT
  logic         column_write;
  logic [1:0]   column_index;
  logic [127:0] column_values;

  fb_dft u_dft (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .test_enable   (test_enable),
    .run           (run),
    .branch_valid  (branch_valid),
    .branch_group  (branch_group),
    .branches      (branches),
    .column_write  (column_write),
    .column_index  (column_index),
    .column_values (column_values)
  );

  // OUTPUT
  fb_output_stage u_output_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .test_enable   (test_enable),
    .run           (run),
    .column_write  (column_write),
    .column_index  (column_index),
    .column_values (column_values),
    .out_valid     (out_valid),
    .out_index     (out_index),
    .out_frame_odd (out_frame_odd),
    .out_i         (out_i),
    .out_q         (out_q)
  );

endmodule
