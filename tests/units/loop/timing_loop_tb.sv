// Timing loop against the model's steps for random rounds and timing errors.
module timing_loop_tb;

  localparam int ROUNDS = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        delivery = 1'b0;
  logic        freeze = 1'b0;
  logic [15:0] kp;
  logic [15:0] ki;
  logic [3:0]  ted_valid = '0;
  logic [63:0] ted_sum = '0;
  logic        round_start;
  logic [2:0]  tl_step;
  logic [9:0]  tl_mu;
  logic        slip_drop;
  logic        idle_round;

  timing_loop u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (1'b1),
    .delivery    (delivery),
    .freeze      (freeze),
    .kp          (kp),
    .ki          (ki),
    .ted_valid   (ted_valid),
    .ted_sum     (ted_sum),
    .round_start (round_start),
    .tl_step     (tl_step),
    .tl_mu       (tl_mu),
    .slip_drop   (slip_drop),
    .idle_round  (idle_round)
  );

  always #5 clk = ~clk;

  // VECTORS
  logic [15:0] rounds [7 * ROUNDS];
  logic [15:0] answer [4 * ROUNDS];
  logic [15:0] gains [2];
  string       folder;

  // CYCLE COUNT AND PARTITION ANSWERS
  longint cycle = 0;
  longint due [4][$];
  logic [15:0] value [4][$];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    for (int j = 0; j < 4; j++) begin
      ted_valid[j] = 1'b0;
      if (due[j].size() != 0 && due[j][0] == cycle) begin
        ted_valid[j]        = 1'b1;
        ted_sum[16*j +: 16] = value[j][0];
        void'(due[j].pop_front());
        void'(value[j].pop_front());
      end
    end
  end

  // CHECK AT EVERY ROUND START
  int checked = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (round_start) begin
      int n;
      n = checked;
      if (n >= ROUNDS) begin
        errors++;
        $display("round_start beyond the %0d rounds", ROUNDS);
      end else begin
        if (tl_step != answer[4*n][2:0] || tl_mu != answer[4*n+1][9:0]
            || slip_drop != answer[4*n+2][0] || idle_round != answer[4*n+3][0]) begin
          errors++;
          if (errors <= 10)
            $display("round %0d: step %0d mu %0d drop %0d idle %0d, model %0d %0d %0d %0d",
                     n, tl_step, tl_mu, slip_drop, idle_round,
                     answer[4*n], answer[4*n+1], answer[4*n+2], answer[4*n+3]);
        end
        if (tl_step != 0 && rounds[7*n+2] == 0) begin
          for (int j = 0; j < 4; j++) begin
            due[j].push_back(cycle + 81 + 4 * j);
            value[j].push_back(rounds[7*n+3+j]);
          end
        end
      end
      checked++;
    end else if (slip_drop || idle_round) begin
      errors++;
      $display("event without round_start at cycle %0d", cycle);
    end
  end

  // DELIVERIES
  initial begin
    if (!$value$plusargs("dir=%s", folder))
      folder = ".";
    $readmemh({folder, "/rounds.hex"}, rounds);
    $readmemh({folder, "/expect.hex"}, answer);
    $readmemh({folder, "/kp.hex"}, gains);
    kp = gains[0];
    ki = gains[1];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    for (int n = 0; n < ROUNDS; n++) begin
      repeat (rounds[7*n] - 1) @(negedge clk);
      freeze   = rounds[7*n+1][0];
      delivery = 1'b1;
      @(negedge clk);
      delivery = 1'b0;
    end
    repeat (200) @(negedge clk);
    if (checked != ROUNDS) begin
      errors++;
      $display("%0d round starts for %0d deliveries", checked, ROUNDS);
    end
    $display("timing loop: %0d rounds checked, %0d errors", checked, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
