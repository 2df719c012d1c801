// Unit testbench: four partitions on one subchannel bus, driven from a stimulus file.
module tb_fmtrx_eq;

  parameter int EQ_TAPS = 12;
  parameter string STIMULUS = "stimulus.txt";
  parameter string RESULTS = "results.txt";

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        round_start = 1'b0;
  logic [2:0]  tl_step = '0;
  logic [9:0]  tl_mu = '0;
  logic        sub_valid = 1'b0;
  logic [3:0]  sub_index = '0;
  logic [15:0] sub_i = '0;
  logic [15:0] sub_q = '0;
  logic        cfg_band = 1'b0;
  logic        cfg_adapt = 1'b0;
  logic [3:0]  cfg_step_ff = 4'd8;
  logic [3:0]  cfg_step_fb = 4'd8;
  logic        cfg_clear = 1'b0;
  logic        cfg_clear_band = 1'b0;

  logic [3:0]  clear_busy;
  logic [3:0]  ted_valid;
  logic [15:0] ted_sum [4];
  logic [3:0]  sym_valid;
  logic [3:0]  sym_index [4];
  logic [11:0] sym_i [4];
  logic [11:0] sym_q [4];
  logic [3:0]  scan_out [4];

  always #5 clk = ~clk;

  // PARTITIONS
  for (genvar j = 0; j < 4; j++) begin : g_partition
    fmtrx_eq #(.EQ_TAPS(EQ_TAPS)) u_eq (
      .clk_core       (clk),
      .rst_n          (rst_n),
      .eq_index       (2'(j)),
      .round_start    (round_start),
      .tl_step        (tl_step),
      .tl_mu          (tl_mu),
      .sub_valid      (sub_valid),
      .sub_index      (sub_index),
      .sub_i          (sub_i),
      .sub_q          (sub_q),
      .cfg_band       (cfg_band),
      .cfg_adapt      (cfg_adapt),
      .cfg_step_ff    (cfg_step_ff),
      .cfg_step_fb    (cfg_step_fb),
      .cfg_clear      (cfg_clear),
      .cfg_clear_band (cfg_clear_band),
      .clear_busy     (clear_busy[j]),
      .ted_valid      (ted_valid[j]),
      .ted_sum        (ted_sum[j]),
      .eq_sym_valid   (sym_valid[j]),
      .eq_sym_index   (sym_index[j]),
      .eq_sym_i       (sym_i[j]),
      .eq_sym_q       (sym_q[j]),
      .scan_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (4'd0),
      .scan_out       (scan_out[j])
    );
  end

  // STIMULUS AND LOG
  int     stimulus_file;
  int     results_file;
  int     cycle = 0;
  int     errors = 0;
  int     fields;
  logic [31:0] value [13];

  initial begin
    stimulus_file = $fopen(STIMULUS, "r");
    results_file = $fopen(RESULTS, "w");
    if (stimulus_file == 0 || results_file == 0) begin
      $fatal(1, "cannot open %s or %s", STIMULUS, RESULTS);
    end
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                       value[7], value[8], value[9], value[10], value[11], value[12]);
      if (fields < 13) begin
        break;
      end
      @(negedge clk);
      rst_n <= value[0][0];
      round_start <= value[1][0];
      tl_step <= value[2][2:0];
      tl_mu <= value[3][9:0];
      sub_valid <= value[4][0];
      sub_index <= value[5][3:0];
      sub_i <= value[6][15:0];
      sub_q <= value[7][15:0];
      cfg_band <= value[8][0];
      cfg_adapt <= value[9][0];
      cfg_step_ff <= value[10][3:0];
      cfg_step_fb <= value[11][3:0];
      cfg_clear <= value[12][0];
      cfg_clear_band <= value[12][1];
    end
    repeat (200) @(posedge clk);
    $fwrite(results_file, "E %0d\n", errors);
    $fclose(results_file);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (round_start) begin
      $fwrite(results_file, "R %0d\n", cycle);
    end
    for (int j = 0; j < 4; j++) begin
      if (sym_valid[j]) begin
        $fwrite(results_file, "S %0d %0d %0d %0d %0d\n", j, cycle, sym_index[j], $signed(sym_i[j]), $signed(sym_q[j]));
      end
      if (ted_valid[j]) begin
        $fwrite(results_file, "T %0d %0d %0d\n", j, cycle, $signed(ted_sum[j]));
      end
    end
  end

  // OPTIONAL TRACE OF THE INTERPOLATED SAMPLES
  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && g_partition[0].u_eq.u_derotator.slot_delay[20]) begin
      $fwrite(results_file, "F %0d %0d %0d %0d %0d %0d\n", cycle, g_partition[0].u_eq.u_derotator.stage_slot,
              g_partition[0].u_eq.early_i, g_partition[0].u_eq.early_q, g_partition[0].u_eq.late_i, g_partition[0].u_eq.late_q);
    end
    if (trace && g_partition[0].u_eq.u_taps.slot_delay[31]) begin
      $fwrite(results_file, "D %0d %0d %0d %0d %0d %0d\n", cycle, g_partition[0].u_eq.stage_slot,
              g_partition[0].u_eq.early_rotated_i, g_partition[0].u_eq.early_rotated_q,
              g_partition[0].u_eq.late_rotated_i, g_partition[0].u_eq.late_rotated_q);
    end
  end

  always @(posedge clk) begin
    if (trace && g_partition[0].u_eq.write_enable) begin
      $fwrite(results_file, "W %0d %0h %0h %0h %0h\n", cycle, g_partition[0].u_eq.write_address,
              g_partition[0].u_eq.write_data_re, g_partition[0].u_eq.write_data_im, g_partition[0].u_eq.write_mask);
    end
  end

  // CLEAR_BUSY EDGES
  logic [3:0] busy_last = 4'hF;

  always @(posedge clk) begin
    busy_last <= clear_busy;
    if (rst_n && clear_busy != busy_last) begin
      $fwrite(results_file, "C %0d %0d\n", cycle, clear_busy[0]);
    end
  end

  // OUTPUT RULES
  always @(posedge clk) begin
    if (rst_n) begin
      if (clear_busy != {4{clear_busy[0]}}) begin
        $error("partitions disagree on clear_busy");
        errors++;
      end
      for (int j = 0; j < 4; j++) begin
        if (!sym_valid[j] && (sym_i[j] != 0 || sym_q[j] != 0 || sym_index[j] != 0)) begin
          $error("partition %0d symbol data not zero while invalid", j);
          errors++;
        end
        if (!ted_valid[j] && ted_sum[j] != 0) begin
          $error("partition %0d ted_sum not zero while invalid", j);
          errors++;
        end
        if (scan_out[j] != 0) begin
          $error("partition %0d scan_out not low", j);
          errors++;
        end
      end
      if ($countones(sym_valid) > 1) begin
        $error("two partitions deliver a symbol in one cycle");
        errors++;
      end
    end
  end

  // DECISION FEEDBACK AND TAP UPDATE TIMING
  // A tap word's write-back must land before its next read and within 64 cycles of its own
  // read. A decision must be registered within 64 cycles of its symbol's feedback read, which
  // is the earliest the subchannel's next symbol can read it, and each feedback read must use
  // the decision of the symbol before.
  for (genvar j = 0; j < 4; j++) begin : g_recursion
    logic [255:0] write_pending = '0;
    int           read_cycle [256] = '{default: 0};
    int           use_cycle [4] = '{default: 0};
    int           decisions_since_use [4] = '{default: 0};
    logic [7:0]   read_address;
    logic [7:0]   write_address;
    logic [1:0]   decision_slot;
    logic [1:0]   use_slot;
    logic         clear_write_q = 1'b0;     // clear writes reach the write port one cycle later

    assign read_address = g_partition[j].u_eq.read_address;
    assign write_address = g_partition[j].u_eq.write_address;
    assign decision_slot = g_partition[j].u_eq.u_taps.equalized_slot;
    assign use_slot = g_partition[j].u_eq.u_taps.tag[2].slot;

    always @(posedge clk) begin
      clear_write_q <= g_partition[j].u_eq.u_control.clear_write;
      if (rst_n) begin
        if (g_partition[j].u_eq.write_enable && !clear_write_q) begin
          write_pending[write_address] <= 1'b0;
          if (cycle - read_cycle[write_address] >= 64) begin
            $error("partition %0d tap word %0h written %0d cycles after its read", j, write_address, cycle - read_cycle[write_address]);
            errors++;
          end
        end
        if (g_partition[j].u_eq.read_enable) begin
          if (write_pending[read_address]) begin
            $error("partition %0d reads tap word %0h before its update was written", j, read_address);
            errors++;
          end
          write_pending[read_address] <= 1'b1;
          read_cycle[read_address] <= cycle;
        end
        if (g_partition[j].u_eq.u_taps.equalized_valid) begin
          decisions_since_use[decision_slot] <= decisions_since_use[decision_slot] + 1;
          if (cycle + 1 - use_cycle[decision_slot] > 64) begin
            $error("partition %0d slot %0d decision ready %0d cycles after its feedback read", j, decision_slot, cycle + 1 - use_cycle[decision_slot]);
            errors++;
          end
        end
        if (g_partition[j].u_eq.u_taps.tag[2].valid && g_partition[j].u_eq.u_taps.tag[2].tap == 4'(EQ_TAPS)) begin
          if (decisions_since_use[use_slot] != 1 && use_cycle[use_slot] != 0) begin
            $error("partition %0d slot %0d feedback uses a decision %0d symbols old", j, use_slot, decisions_since_use[use_slot]);
            errors++;
          end
          decisions_since_use[use_slot] <= 0;
          use_cycle[use_slot] <= cycle;
        end
      end
    end
  end

endmodule
