// Round timing, base point, slot schedule and tap clearing of the equalizer partition.
module eq_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  eq_index,
  input  logic        round_start,
  input  logic [2:0]  tl_step,
  input  logic [9:0]  tl_mu,
  input  logic        cfg_band,
  input  logic        cfg_adapt,
  input  logic [3:0]  cfg_step_ff,
  input  logic [3:0]  cfg_step_fb,
  input  logic        cfg_clear,
  input  logic        cfg_clear_band,
  output logic [3:0]  base,            // base point B modulo 12
  output logic        base_zero,       // B has not left 0 since reset
  output logic [9:0]  mu,
  output logic [11:0] delay,           // accumulated delay D in T/2 samples, 2.10 modulo 4
  output logic [9:0]  round_config,    // {band, adapt, step_ff, step_fb}
  output logic [1:0]  slot,            // slot of the Farrow stage
  output logic        slot_start,
  output logic        clear_busy,
  output logic        clear_write,
  output logic [7:0]  clear_address
);

  // HELD AT ROUND_START
  logic        held_processed;
  logic [2:0]  held_step;
  logic [9:0]  held_mu;
  logic [9:0]  held_config;
  logic        busy;
  logic        held_clock;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (round_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (!rst_n) begin
      held_processed <= 1'b0;
      held_step <= '0;
      held_mu <= '0;
      held_config <= '0;
    end else begin
      held_processed <= (tl_step != 3'd0) && !busy && !cfg_clear;
      held_step <= tl_step;
      held_mu <= tl_mu;
      held_config <= {cfg_band, cfg_adapt, cfg_step_ff, cfg_step_fb};
    end
  end

  // LOCAL START, 4j CYCLES LATER
  logic [11:0] start_delay;
  logic        local_start;
  logic        start_clock;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (round_start || (|start_delay) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[10:0], round_start};
    end
  end

  always_comb begin
    case (eq_index)
      2'd0: local_start = round_start;
      2'd1: local_start = start_delay[3];
      2'd2: local_start = start_delay[7];
      default: local_start = start_delay[11];
    endcase
  end

  // BASE POINT AND DELAY
  logic [1:0] turn;
  logic [4:0] base_sum;
  logic [2:0] step_now;
  logic [9:0] mu_now;
  logic [9:0] config_now;
  logic       processed_now;

  // With eq_index = 0 the local start is round_start itself, so the held values are bypassed.
  assign step_now = (eq_index == 2'd0) ? tl_step : held_step;
  assign mu_now = (eq_index == 2'd0) ? tl_mu : held_mu;
  assign config_now = (eq_index == 2'd0) ? {cfg_band, cfg_adapt, cfg_step_ff, cfg_step_fb} : held_config;
  assign processed_now = (eq_index == 2'd0) ? ((tl_step != 3'd0) && !busy && !cfg_clear) : held_processed;
  assign base_sum = {1'b0, base} + {2'b0, step_now};

  logic local_clock;

  clock_gate u_local_gate (
    .clk         (clk),
    .enable      (local_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (local_clock)
  );

  always_ff @(posedge local_clock) begin
    if (!rst_n) begin
      base <= '0;
      base_zero <= 1'b1;
      turn <= '0;
      mu <= '0;
      round_config <= '0;
    end else begin
      base <= (base_sum >= 5'd12) ? 4'(base_sum - 5'd12) : base_sum[3:0];
      base_zero <= base_zero && (step_now == 3'd0);
      mu <= mu_now;
      round_config <= config_now;
      if (step_now == 3'd1) begin
        turn <= turn - 2'd1;
      end else if (step_now == 3'd3) begin
        turn <= turn + 2'd1;
      end
    end
  end

  assign delay = {turn, mu};

  // ROUND CYCLE AND SLOTS
  logic [5:0] round_cycle;
  logic       round_running;
  logic       round_processed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_cycle <= '0;
      round_running <= 1'b0;
      round_processed <= 1'b0;
    end else if (local_start) begin
      round_cycle <= '0;
      round_running <= 1'b1;
      round_processed <= processed_now;
    end else if (round_running) begin
      round_cycle <= round_cycle + 6'd1;
      round_running <= (round_cycle != 6'd63);
    end
  end

  assign slot_start = round_running && round_processed && (round_cycle[3:0] == 4'd0);
  assign slot = round_cycle[5:4];

  // TAP CLEAR
  // The drain is timed from round_start, not from the local start, so that the clear begins
  // in the same cycle in all four partitions. The last write of a round comes 115 cycles
  // after round_start in partition 3.
  logic [6:0] since_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_round <= 7'd127;
    end else if (round_start && (tl_step != 3'd0) && !busy && !cfg_clear) begin
      since_round <= '0;
    end else if (since_round != 7'd127) begin
      since_round <= since_round + 7'd1;
    end
  end

  logic       in_flight;
  logic [1:0] clear_pending;
  logic [1:0] clear_active;
  logic [6:0] clear_count;
  logic       clear_last;

  assign in_flight = (since_round < 7'd116);
  assign clear_last = (clear_active == 2'b11) ? (clear_count == 7'd127) : (clear_count == 7'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 2'b11;
      clear_active <= 2'b00;
      clear_write <= 1'b0;
      clear_count <= '0;
    end else begin
      if (!clear_write && (|clear_pending) && !in_flight) begin
        clear_write <= 1'b1;
        clear_active <= clear_pending;
        clear_count <= '0;
        clear_pending <= '0;
      end else if (clear_write) begin
        clear_count <= clear_count + 7'd1;
        if (clear_last) begin
          clear_write <= 1'b0;
        end
      end
      if (cfg_clear) begin
        clear_pending[cfg_clear_band] <= 1'b1;
      end
    end
  end

  assign clear_address = (clear_active == 2'b11) ? {clear_count[6], clear_count[5:4], 1'b0, clear_count[3:0]}
                                                 : {clear_active[1], clear_count[5:4], 1'b0, clear_count[3:0]};

  assign busy = (|clear_pending) || clear_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else begin
      clear_busy <= (|clear_pending) || clear_write || cfg_clear;
    end
  end

endmodule
