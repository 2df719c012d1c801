// Symbol merge under random ready, flushes, output disables and a full FIFO.
module symbol_merge_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        flush = 1'b0;
  logic        enable = 1'b1;
  logic        round_start = 1'b0;
  logic [3:0]  in_valid = '0;
  logic [15:0] in_index = '0;
  logic [47:0] in_i = '0;
  logic [47:0] in_q = '0;
  logic        sym_ready = 1'b0;
  logic        sym_valid;
  logic [3:0]  sym_index;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic        fifo_drop;

  symbol_merge u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .enable      (enable),
    .round_start (round_start),
    .in_valid    (in_valid),
    .in_index    (in_index),
    .in_i        (in_i),
    .in_q        (in_q),
    .sym_ready   (sym_ready),
    .sym_valid   (sym_valid),
    .sym_index   (sym_index),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .fifo_drop   (fifo_drop)
  );

  always #5 clk = ~clk;

  // SYMBOL SCHEDULE
  // Symbol s of a round arrives 61 + 4s cycles after its round_start. Its i
  // field carries the round number and its q field a serial number, so that
  // order, loss and duplicates can be seen at the pins.
  longint cycle = 0;
  longint arrive [$];
  int     arrive_round [$];
  int     arrive_index [$];
  int     serial = 0;
  int     flushes = 0;
  longint last_flush = -1;
  longint round_time [int];
  bit     round_enabled [int];
  int     epoch_of [int];
  bit     kept_serial [int];
  int     kept_in_epoch [int];
  int     delivered_in_epoch [int];
  int     drops_in_epoch [int];
  int     ready_percent = 70;
  int     errors = 0;
  int     last_serial = -1;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    in_valid = '0;
    if (arrive.size() != 0 && arrive[0] == cycle) begin
      int round;
      int s;
      bit kept;
      round = arrive_round[0];
      s     = arrive_index[0];
      void'(arrive.pop_front());
      void'(arrive_round.pop_front());
      void'(arrive_index.pop_front());
      in_valid[s % 4]          = 1'b1;
      in_index[4*(s%4) +: 4]   = 4'(s);
      in_i[12*(s%4) +: 12]     = 12'(round);
      in_q[12*(s%4) +: 12]     = 12'(serial);
      kept = round_enabled[round] && !(last_flush >= round_time[round]) && !flush;
      kept_serial[serial & 12'hFFF] = kept;
      epoch_of[serial & 12'hFFF]    = flushes;
      if (kept)
        kept_in_epoch[flushes] = kept_in_epoch.exists(flushes) ? kept_in_epoch[flushes] + 1 : 1;
      serial++;
    end
  end

  // PINS
  logic        held_valid = 1'b0;
  logic [27:0] held_word;
  logic        enable_before = 1'b1;   // sym_valid is a register, one cycle behind enable

  always @(negedge clk) begin
    sym_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_drop)
        drops_in_epoch[flushes] = drops_in_epoch.exists(flushes) ? drops_in_epoch[flushes] + 1 : 1;
      if (sym_valid && !enable_before) begin
        errors++;
        $display("cycle %0d: sym_valid with the output disabled", cycle);
      end
      if (held_valid && (!sym_valid || {sym_index, sym_i, sym_q} != held_word)) begin
        errors++;
        $display("cycle %0d: symbol withdrawn or changed before it was taken", cycle);
      end
      if (sym_valid && sym_ready) begin
        int tag;
        tag = int'(sym_q);
        if (!kept_serial.exists(tag) || !kept_serial[tag]) begin
          errors++;
          $display("cycle %0d: symbol %0d of a discarded round delivered", cycle, tag);
        end
        if (last_serial >= 0 && ((tag - last_serial) & 12'hFFF) == 0 || ((tag - last_serial) & 12'hFFF) > 12'h800) begin
          errors++;
          $display("cycle %0d: symbol %0d after %0d, out of order or repeated", cycle, tag, last_serial);
        end
        last_serial = tag;
        delivered_in_epoch[epoch_of[tag]] =
          delivered_in_epoch.exists(epoch_of[tag]) ? delivered_in_epoch[epoch_of[tag]] + 1 : 1;
      end
      held_valid    = sym_valid && !sym_ready && !flush && enable;
      held_word     = {sym_index, sym_i, sym_q};
      enable_before = enable;
    end
  end

  // ROUNDS
  int round_number = 0;

  task automatic next_round(input int gap, input bit with_flush = 0);
    repeat (gap - 1) @(negedge clk);
    round_start = 1'b1;
    if (with_flush) begin
      flush      = 1'b1;
      last_flush = cycle;
    end
    round_time[round_number]    = cycle;
    round_enabled[round_number] = enable;
    for (int s = 0; s < 16; s++) begin
      arrive.push_back(cycle + 61 + 4 * s);
      arrive_round.push_back(round_number);
      arrive_index.push_back(s);
    end
    round_number++;
    @(negedge clk);
    round_start = 1'b0;
    if (with_flush) begin
      flush = 1'b0;
      flushes++;
    end
  endtask

  task automatic pulse_flush();
    flush = 1'b1;
    last_flush = cycle;
    @(negedge clk);
    flush = 1'b0;
    flushes++;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // traffic with random ready, flushes at random phases and windows
    for (int n = 0; n < 400; n++) begin
      next_round(64 + ((n % 7 == 3) ? $urandom_range(100) : 0), n % 41 == 10);
      if (n % 37 == 20) begin
        repeat ($urandom_range(63)) @(negedge clk);
        pulse_flush();
      end
      if (n % 53 == 40) begin
        enable = 1'b0;
        pulse_flush();
        next_round(64);
        repeat (300) @(negedge clk);
        enable = 1'b1;
      end
    end

    // a full FIFO, then a drain, with no flush
    pulse_flush();
    ready_percent = 5;
    for (int n = 0; n < 40; n++)
      next_round(64);
    ready_percent = 100;
    for (int n = 0; n < 20; n++)
      next_round(64);
    repeat (400) @(negedge clk);

    if (!drops_in_epoch.exists(flushes))
      drops_in_epoch[flushes] = 0;
    if (!delivered_in_epoch.exists(flushes))
      delivered_in_epoch[flushes] = 0;
    if (kept_in_epoch[flushes] != delivered_in_epoch[flushes] + drops_in_epoch[flushes]) begin
      errors++;
      $display("last stretch: %0d symbols kept, %0d delivered, %0d dropped",
               kept_in_epoch[flushes], delivered_in_epoch[flushes], drops_in_epoch[flushes]);
    end
    if (drops_in_epoch[flushes] == 0) begin
      errors++;
      $display("the FIFO never overflowed");
    end
    $display("symbol merge: %0d rounds, %0d flushes, %0d symbols kept and %0d dropped in the last stretch, %0d errors",
             round_number, flushes, kept_in_epoch[flushes], drops_in_epoch[flushes], errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
