// Timing loop: PI filter on the summed timing errors, phase accumulator and round sequencer.
module timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable = 1'b0,  // test enable of the clock gates
  input  logic        run,            // filter bank enable, restarts the start-up fill
  input  logic        delivery,       // last subchannel sample of an odd frame
  input  logic        freeze,         // holds the integrator and drops the proportional term
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic [3:0]  ted_valid,
  input  logic [63:0] ted_sum,        // {ted_sum3, ted_sum2, ted_sum1, ted_sum0}
  output logic        round_start,
  output logic [2:0]  tl_step,
  output logic [9:0]  tl_mu,
  output logic        slip_drop,
  output logic        idle_round
);

  localparam int P_SHIFT = 0;
  localparam int I_SHIFT = 6;
  localparam logic signed [35:0] LIMIT = 36'sd8388607;   // just under half a T/2 sample

  // ERROR SUM
  // The error is the negated sum: a positive Gardner output means that the
  // symbol sample is late, and the base point must move earlier. The four
  // inputs are added as a tree and then taken off the accumulator, which is
  // the same value modulo 2^19 as taking them off one by one.
  logic        [2:0]  ted_count;
  logic signed [18:0] ted_acc;
  logic signed [18:0] ted_term [4];
  logic signed [18:0] ted_total;
  logic        [2:0]  ted_arrivals;
  logic signed [18:0] ted_acc_next;
  logic        [2:0]  ted_count_next;
  logic signed [18:0] error;
  logic               error_valid;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ted_term[j] = ted_valid[j] ? 19'(signed'(ted_sum[16*j +: 16])) : 19'sd0;
    end
  end

  assign ted_total      = (ted_term[0] + ted_term[1]) + (ted_term[2] + ted_term[3]);
  assign ted_arrivals   = (3'(ted_valid[0]) + 3'(ted_valid[1])) + (3'(ted_valid[2]) + 3'(ted_valid[3]));
  assign ted_acc_next   = ted_acc - ted_total;
  assign ted_count_next = ted_count + ted_arrivals;

  // The sum and the count change only with an arriving error, and the
  // count completes only then. The gain multipliers hold their operand
  // between rounds.
  logic error_done;
  logic arrival_clock;
  logic error_clock;

  assign error_done = ted_count_next == 3'd4;

  clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (|ted_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (arrival_clock)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_done || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_done;
    end
  end

  always_ff @(posedge arrival_clock or negedge rst_n) begin
    if (!rst_n) begin
      ted_acc   <= '0;
      ted_count <= '0;
    end else if (error_done) begin
      ted_acc   <= '0;
      ted_count <= '0;
    end else begin
      ted_acc   <= ted_acc_next;
      ted_count <= ted_count_next;
    end
  end

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= ted_acc_next;
    end
  end

  // GAIN MULTIPLIERS
  // Two stages: byte partial products, then their sum.
  logic signed [27:0] kp_low;
  logic signed [27:0] kp_high;
  logic signed [27:0] ki_low;
  logic signed [27:0] ki_high;
  logic               product_valid;
  logic signed [34:0] kp_product;
  logic signed [34:0] ki_product;
  logic               term_valid;

  logic partial_clock;
  logic product_clock;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (error_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (partial_clock)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      product_valid <= error_valid;
      term_valid    <= product_valid;
    end
  end

  always_ff @(posedge partial_clock or negedge rst_n) begin
    if (!rst_n) begin
      kp_low  <= '0;
      kp_high <= '0;
      ki_low  <= '0;
      ki_high <= '0;
    end else begin
      kp_low  <= error * $signed({1'b0, kp[7:0]});
      kp_high <= error * $signed({1'b0, kp[15:8]});
      ki_low  <= error * $signed({1'b0, ki[7:0]});
      ki_high <= error * $signed({1'b0, ki[15:8]});
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      kp_product <= '0;
      ki_product <= '0;
    end else begin
      kp_product <= (35'(kp_high) <<< 8) + 35'(kp_low);
      ki_product <= (35'(ki_high) <<< 8) + 35'(ki_low);
    end
  end

  // ROUND AGE
  // The last timing error of a round arrives 93 cycles after its round_start
  // left the loop, and rounds are at least 64 cycles apart. A set that
  // completes 64 or more cycles after the last round_start belongs to that
  // round, otherwise to the one before. Tagging by age keeps the pairing
  // right when the partitions skip a round during a tap clear.
  logic [7:0] since_round;
  logic [1:0] round_number;           // rounds started, mod 4
  logic [1:0] error_round;
  logic [1:0] term_round;
  logic [1:0] product_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_round  <= '1;
      round_number <= '0;
    end else begin
      if (round_start) begin
        since_round  <= 8'd1;
        round_number <= round_number + 2'd1;
      end else if (since_round != 8'hFF) begin
        since_round <= since_round + 8'd1;
      end
    end
  end

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_round <= '0;
    end else begin
      error_round <= (since_round >= 8'd64) ? round_number - 2'd1 : round_number - 2'd2;
    end
  end

  always_ff @(posedge partial_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_round <= '0;
    end else begin
      product_round <= error_round;
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      term_round <= '0;
    end else begin
      term_round <= product_round;
    end
  end

  // ERROR QUEUE
  // Holds the gain terms of at most two rounds. The terms of round n act at
  // round n + 2, when round n + 1 may already have delivered its own.
  logic signed [34:0] queue_p [2];
  logic signed [34:0] queue_i [2];
  logic        [1:0]  queue_round [2];
  logic        [1:0]  queue_count;
  logic               queue_pop;

  // The head loads on a pop or a new term, the second entry only with a new
  // term that finds the head taken.
  logic queue_to_head;
  logic head_clock;
  logic second_clock;

  assign queue_to_head = (queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (queue_pop | (term_valid & queue_to_head) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (term_valid & ~queue_to_head || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_p[0]     <= '0;
      queue_i[0]     <= '0;
      queue_round[0] <= '0;
    end else if (term_valid & queue_to_head) begin
      queue_p[0]     <= kp_product >>> P_SHIFT;
      queue_i[0]     <= ki_product >>> I_SHIFT;
      queue_round[0] <= term_round;
    end else begin
      queue_p[0]     <= queue_p[1];
      queue_i[0]     <= queue_i[1];
      queue_round[0] <= queue_round[1];
    end
  end

  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_p[1]     <= '0;
      queue_i[1]     <= '0;
      queue_round[1] <= '0;
    end else begin
      queue_p[1]     <= kp_product >>> P_SHIFT;
      queue_i[1]     <= ki_product >>> I_SHIFT;
      queue_round[1] <= term_round;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, term_valid} - {1'b0, queue_pop};
    end
  end

  // ROUND PIPELINE
  logic               started;
  logic        [3:0]  backlog;
  logic        [1:0]  wanted;
  logic               head_match;
  logic               head_stale;
  logic signed [24:0] integrator;
  logic        [23:0] phase;

  logic               go_1;
  logic               go_2;
  logic               go_3;
  logic               go_4;
  logic        [3:0]  pending_1;
  logic        [3:0]  pending_2;
  logic        [3:0]  pending_3;
  logic        [3:0]  pending_4;
  logic               use_1;
  logic               pop_1;
  logic               pop_2;
  logic               pop_3;
  logic               pop_4;
  logic signed [34:0] p_term_1;
  logic signed [34:0] i_term_1;
  logic signed [34:0] p_term_2;
  logic signed [24:0] integrator_2;
  logic signed [24:0] integrator_3;
  logic signed [24:0] integrator_4;
  logic signed [24:0] rate_3;
  logic signed [1:0]  carry_4;
  logic        [23:0] phase_4;

  logic signed [35:0] integrator_sum;
  logic signed [35:0] rate_sum;
  logic signed [25:0] phase_sum;

  // round_number is the round being decided
  assign wanted     = round_number - 2'd2;
  assign head_match = (queue_count != 2'd0) & (queue_round[0] == wanted);
  assign head_stale = (queue_count != 2'd0) & (queue_round[0] == wanted - 2'd1);

  assign integrator_sum = 36'(integrator) + 36'(i_term_1);
  assign rate_sum       = 36'(integrator_2) + 36'(p_term_2);
  assign phase_sum      = $signed({2'b00, phase}) + 26'(rate_3);

  // Each stage is clocked only with the round's go bit in front of it. The
  // decision reads the stage registers only with go_4, and every value a stage
  // takes from outside (queue head, integrator, phase, backlog) stands still
  // from the decision of one round to the go of the next.
  logic [3:0] stage_go;
  logic       stage_clock [4];

  assign stage_go = {go_3, go_2, go_1, delivery};

  for (genvar k = 0; k < 4; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_go[k] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_1 <= 1'b0;
      go_2 <= 1'b0;
      go_3 <= 1'b0;
      go_4 <= 1'b0;
    end else begin
      go_1 <= delivery;
      go_2 <= go_1;
      go_3 <= go_2;
      go_4 <= go_3;
    end
  end

  // operands
  always_ff @(posedge stage_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      pending_1 <= '0;
      use_1     <= 1'b0;
      pop_1     <= 1'b0;
      p_term_1  <= '0;
      i_term_1  <= '0;
    end else begin
      pending_1 <= backlog + 4'd2;
      use_1     <= head_match & ~freeze;
      pop_1     <= head_match | head_stale;
      p_term_1  <= queue_p[0];
      i_term_1  <= queue_i[0];
    end
  end

  // integrator
  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      pending_2    <= '0;
      pop_2        <= 1'b0;
      p_term_2     <= '0;
      integrator_2 <= '0;
    end else begin
      pending_2 <= pending_1;
      pop_2     <= pop_1;
      if (use_1) begin
        p_term_2 <= p_term_1;
        if (integrator_sum > LIMIT) begin
          integrator_2 <= 25'(LIMIT);
        end else if (integrator_sum < -LIMIT) begin
          integrator_2 <= 25'(-LIMIT);
        end else begin
          integrator_2 <= 25'(integrator_sum);
        end
      end else begin
        p_term_2     <= '0;
        integrator_2 <= integrator;
      end
    end
  end

  // proportional term
  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      pending_3    <= '0;
      pop_3        <= 1'b0;
      integrator_3 <= '0;
      rate_3       <= '0;
    end else begin
      pending_3    <= pending_2;
      pop_3        <= pop_2;
      integrator_3 <= integrator_2;
      if (rate_sum > LIMIT) begin
        rate_3 <= 25'(LIMIT);
      end else if (rate_sum < -LIMIT) begin
        rate_3 <= 25'(-LIMIT);
      end else begin
        rate_3 <= 25'(rate_sum);
      end
    end
  end

  // phase accumulator
  always_ff @(posedge stage_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      pending_4    <= '0;
      pop_4        <= 1'b0;
      integrator_4 <= '0;
      carry_4      <= '0;
      phase_4      <= '0;
    end else begin
      pending_4    <= pending_3;
      pop_4        <= pop_3;
      integrator_4 <= integrator_3;
      carry_4      <= phase_sum[25:24];
      phase_4      <= phase_sum[23:0];
    end
  end

  // ROUND DECISION
  logic [3:0] step;
  logic [3:0] left;
  logic       fill;
  logic       starve;
  logic       overrun;

  assign step    = 4'd2 + {{2{carry_4[1]}}, carry_4};
  assign left    = pending_4 - step;
  assign fill    = ~started & (pending_4 < 4'd8);
  assign starve  = ~fill & (left < 4'd4);
  assign overrun = ~fill & (carry_4 == 2'sd0) & (left >= 4'd8);

  assign queue_pop = go_4 & pop_4;

  logic decision_clock;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (go_4 || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      round_start <= 1'b0;
      slip_drop   <= 1'b0;
      idle_round  <= 1'b0;
    end else begin
      round_start <= go_4;
      slip_drop   <= go_4 & overrun;
      idle_round  <= go_4 & starve;
      if (!run) begin
        started <= 1'b0;
      end else if (go_4 & ~fill) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge decision_clock or negedge rst_n) begin
    if (!rst_n) begin
      backlog    <= '0;
      integrator <= '0;
      phase      <= '0;
      tl_step    <= '0;
      tl_mu      <= '0;
    end else begin
      integrator <= integrator_4;
      if (fill | starve) begin
        tl_step <= 3'd0;
        tl_mu   <= phase[23:14];
        backlog <= pending_4;
      end else if (overrun) begin
        tl_step <= 3'(step + 4'd2);
        tl_mu   <= phase_4[23:14];
        phase   <= phase_4;
        backlog <= left - 4'd2;
      end else begin
        tl_step <= 3'(step);
        tl_mu   <= phase_4[23:14];
        phase   <= phase_4;
        backlog <= left;
      end
    end
  end

  // CHECKS
  queue_room : assert property (@(posedge clk) disable iff (!rst_n) term_valid & !queue_pop |-> queue_count != 2'd2);

endmodule
