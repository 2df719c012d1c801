// Band-switch sequencer: window around the clock change, then the adaptation freeze.
module ctrl_switch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,          // accepted CTRL write with a new band
  input  logic        band,           // the new band, with start
  input  logic        select_active,
  input  logic [15:0] guard,          // GUARD, read at start
  input  logic [15:0] freeze,         // FREEZE, read at start
  input  logic        round_start,
  output logic        band_select,
  output logic        window,         // inputs and outputs held, old symbols discarded
  output logic        freezing,       // adaptation held after the window
  output logic        flush
);

  logic        target;
  logic [15:0] guard_count;
  logic [15:0] freeze_count;
  logic        settled;
  logic [1:0]  select_delay;

  // The select moves three cycles after the flush, so the discard has reached
  // the merge in the east strip while the old clock still runs. The guard
  // count starts once the mux reports the new source.
  assign settled = (select_active == target) && (band_select == target);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target       <= 1'b0;
      band_select  <= 1'b0;
      select_delay <= '0;
      window       <= 1'b0;
      freezing     <= 1'b0;
      flush        <= 1'b0;
    end else begin
      flush        <= start;
      select_delay <= {select_delay[0], target};
      band_select  <= select_delay[1];

      if (start) begin
        target   <= band;
        window   <= 1'b1;
        freezing <= 1'b0;
      end else if (window) begin
        if (settled && guard_count == 16'd0) begin
          window   <= 1'b0;
          freezing <= (freeze_count != 16'd0);
        end
      end else if (freezing && round_start && freeze_count == 16'd1) begin
        freezing <= 1'b0;
      end
    end
  end

  // COUNTS
  // Each count is clocked only when it loads or steps.
  logic guard_step;
  logic freeze_step;
  logic guard_clock;
  logic freeze_clock;

  assign guard_step  = window && settled && guard_count != 16'd0;
  assign freeze_step = !window && freezing && round_start;

  clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (start || guard_step || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (guard_clock)
  );

  clock_gate u_freeze_gate (
    .clk         (clk),
    .enable      (start || freeze_step || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (freeze_clock)
  );

  always_ff @(posedge guard_clock or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (start) begin
      guard_count <= guard;
    end else begin
      guard_count <= guard_count - 16'd1;
    end
  end

  always_ff @(posedge freeze_clock or negedge rst_n) begin
    if (!rst_n) begin
      freeze_count <= '0;
    end else if (start) begin
      freeze_count <= freeze;
    end else begin
      freeze_count <= freeze_count - 16'd1;
    end
  end

endmodule
