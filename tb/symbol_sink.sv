`timescale 1ns / 1ps

module symbol_sink (
  input  logic        clk,        // the source that the bench believes drives clk_core
  input  logic        sym_valid,
  input  logic [3:0]  sym_index,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  output logic        sym_ready
);

  localparam int DEPTH  = 1 << 18;
  localparam int FRAMES = 1 << 16;

  int          shown = 10;          // errors printed

  // EXPECTED STREAM
  logic [28:0] expected [DEPTH];   // bit 28 marks a line that the file did not fill
  int          expected_count = '0;
  int          next = '0;                // position in expected of the next symbol due
  int          old_limit = '0;           // symbols at or past this index may not arrive before the jump

  // DEMAPPER BEHAVIOUR
  int          ready_percent = 100; // 100 holds sym_ready high, 0 holds it low
  int          stretch = '0;             // low cycles left in a random stretch
  bit          checking = '0;
  bit          hold_exempt = '0;         // set while a flush or reset may drop a pending symbol
  bit          valid_forbidden = '0;     // set while sym_valid must stay low
  bit          zero_required = '0;       // set while every sym_ output must be 0
  bit          order_only = '0;          // symbols are checked for subchannel order, not value
  bit          order_restart = '0;       // the next symbol must open a round
  logic [3:0]  order_index = '0;         // subchannel due next

  // CAPTURE
  // Symbols of one pass are recorded and those of a later pass are compared
  // with them, for runs whose symbols the model cannot give. The first
  // capture_skip symbols of each capture are counted but neither recorded nor
  // compared.
  localparam int CAPTURE_DEPTH = 1 << 14;
  int          capture_mode = '0;        // 0 off, 1 record, 2 compare
  int          capture_skip = '0;
  int          capture_seen = '0;        // symbols of the present capture, skipped ones included
  int          captured = '0;            // symbols recorded
  logic [27:0] capture_word [CAPTURE_DEPTH];
  int          capture_differ = '0;      // compared symbols that differ

  // COUNTS
  int          accepted = '0;
  int          errors = '0;
  longint      cycle = '0;
  longint      first_cycle = '0;
  longint      last_cycle = '0;
  int          frame_symbols [FRAMES];
  int          gap_count = '0;           // pauses of more than 48 cycles, as an idle round leaves

  logic        pending = '0;
  logic [27:0] pending_word = '0;

  initial begin
    sym_ready = 1'b1;
    reset_counts();
  end

  function automatic void reset_counts();
    next          = 0;
    old_limit     = DEPTH;
    accepted      = 0;
    first_cycle   = -1;
    last_cycle    = -1;
    gap_count     = 0;
    pending       = 1'b0;
    for (int f = 0; f < FRAMES; f++)
      frame_symbols[f] = 0;
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= shown)
      $display("ERROR %t symbol sink: %s", $realtime, text);
  endfunction

  task automatic load(input string path, input int count);
    for (int k = 0; k < DEPTH; k++)
      expected[k] = '1;
    $readmemh(path, expected);
    expected_count = count;
    if (count > DEPTH || count < 1)
      error($sformatf("%s holds %0d symbols, outside 1 to %0d", path, count, DEPTH));
    else if (expected[count - 1][28])
      error($sformatf("%s is shorter than its %0d symbols", path, count));
    else if (count < DEPTH && !expected[count][28])
      error($sformatf("%s is longer than its %0d symbols", path, count));
  endtask

  // Symbols from next up to limit - 1 may still arrive, and none past them.
  // Used for the window between a band write and its response.
  function automatic void allow_until(input int limit);
    old_limit = limit;
  endfunction

  // After a flush the stream resumes at position, with the symbols between
  // next and position discarded.
  function automatic void jump(input int position);
    if (position < next)
      error($sformatf("jump back from %0d to %0d", next, position));
    next      = position;
    old_limit = DEPTH;
  endfunction

  // TRANSFERS AT THE NEXT RISING EDGE
  // Every change and every sample is made at the falling edge, so that the
  // bench never races the design's own rising edge.
  always @(negedge clk) begin
    logic [27:0] word;
    bit          take;

    cycle++;
    word = {sym_index, sym_i, sym_q};

    // PORT PROTOCOL
    if (checking) begin
      sym_known: assert (!$isunknown({sym_valid, word}))
        else error($sformatf("unknown value on sym_* (valid %b)", sym_valid));
      sym_held: assert (!pending || hold_exempt || (sym_valid && word === pending_word))
        else error($sformatf("waiting symbol %07h left without a transfer (valid %b, shows %07h)",
                             pending_word, sym_valid, word));
      sym_idle: assert (!valid_forbidden || !sym_valid)
        else error("sym_valid high while the port must be idle");
      sym_zero: assert (!zero_required || {sym_valid, word} === '0)
        else error($sformatf("sym_* show %b %07h in reset", sym_valid, word));
    end

    // Random ready has stretches of up to 40 low cycles, which the FIFO
    // absorbs at 16 symbols per 64 cycles.
    if (ready_percent >= 100) begin
      sym_ready = 1'b1;
    end else if (ready_percent <= 0) begin
      sym_ready = 1'b0;
    end else if (stretch > 0) begin
      sym_ready = 1'b0;
      stretch--;
    end else begin
      sym_ready = ($urandom_range(99) < ready_percent);
      if ($urandom_range(127) == 0)
        stretch = $urandom_range(40, 1);
    end

    take         = checking && sym_valid && sym_ready;
    pending      = checking && sym_valid && !sym_ready;
    pending_word = word;

    if (take)
      receive(word);
  end

  function automatic void receive(input logic [27:0] word);
    longint frame;

    if (order_only) begin
      if (word[27:24] !== (order_restart ? 4'd0 : order_index))
        error($sformatf("symbol %07h out of subchannel order, %0d due%s", word,
                        order_restart ? 4'd0 : order_index,
                        order_restart ? string'(" after a flush") : string'("")));
      order_index   = word[27:24] + 4'd1;
      order_restart = 1'b0;
    end else if (next >= expected_count)
      error($sformatf("extra symbol %07h after the %0d expected", word, expected_count));
    else if (next >= old_limit)
      error($sformatf("symbol %07h at position %0d arrived after the band write", word, next));
    else if (word !== expected[next][27:0])
      error($sformatf("symbol %0d is %07h, expected %07h", next, word, expected[next][27:0]));

    if (capture_mode != 0)
      capture(word);

    if (first_cycle < 0)
      first_cycle = cycle;
    frame = (cycle - first_cycle) / 64;
    if (frame < FRAMES)
      frame_symbols[frame]++;

    if (last_cycle >= 0 && cycle - last_cycle > 48)
      gap_count++;

    last_cycle = cycle;
    accepted++;
    next++;
  endfunction

  function automatic void start_capture(input int mode, input int skip);
    capture_mode   = mode;
    capture_skip   = skip;
    capture_seen   = 0;
    capture_differ = 0;
    if (mode == 1)
      captured = 0;
  endfunction

  function automatic void capture(input logic [27:0] word);
    int k;
    k = capture_seen - capture_skip;
    capture_seen++;
    if (k < 0)
      return;
    if (capture_mode == 1) begin
      if (k < CAPTURE_DEPTH)
        capture_word[k] = word;
      captured = k + 1;
    end else if (k >= captured) begin
      error($sformatf("extra symbol %07h after the %0d of the recorded pass", word, captured));
    end else if (word !== capture_word[k]) begin
      capture_differ++;
      error($sformatf("symbol %0d after the skip is %07h, the recorded pass had %07h",
                      k, word, capture_word[k]));
    end
  endfunction

  // Symbols per 64 cycles over whole frames from the first symbol.
  function automatic real rate();
    longint frames;
    int     symbols;

    if (first_cycle < 0)
      return 0.0;
    frames = (last_cycle - first_cycle + 1) / 64;
    if (frames < 1)
      return 0.0;
    if (frames > FRAMES)
      frames = FRAMES;
    symbols = 0;
    for (int f = 0; f < frames; f++)
      symbols += frame_symbols[f];
    return real'(symbols) / real'(frames);
  endfunction

endmodule
