// Symbol merge: partition symbols into a 16-entry FIFO and out to the valid/ready pins.
module symbol_merge #(
  parameter int FIRST_AGE = 61        // cycles from round_start here to the symbol of subchannel 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable = 1'b0,  // test enable of the clock gates
  input  logic        flush,          // discards output register, FIFO and open rounds
  input  logic        enable,         // 0 holds sym_valid low
  input  logic        round_start,
  input  logic [3:0]  in_valid,
  input  logic [15:0] in_index,
  input  logic [47:0] in_i,
  input  logic [47:0] in_q,
  input  logic        sym_ready,      // from the pin, not registered
  output logic        sym_valid,
  output logic [3:0]  sym_index,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic        fifo_drop
);

  // INPUT SELECT
  logic        in_any;
  logic [27:0] in_word;

  always_comb begin
    in_word = '0;
    for (int j = 0; j < 4; j++) begin
      if (in_valid[j]) begin
        in_word = in_word | {in_index[4*j +: 4], in_i[12*j +: 12], in_q[12*j +: 12]};
      end
    end
  end

  assign in_any = |in_valid;

  // ROUND TAGS
  // The symbol of subchannel s reaches the merge exactly FIRST_AGE + 4s
  // cycles after the round_start that opened its round, and rounds are at
  // least 64 cycles apart. A symbol therefore belongs to the last round if that much time has
  // passed since it started, and to the one before otherwise. A round opened
  // with the output disabled, or caught by a flush, is discarded.
  logic [7:0]  since_round;
  logic [7:0]  since_next;
  logic [15:0] late;                  // per subchannel: its symbol now belongs to the last round
  logic        keep_last;
  logic        keep_previous;
  logic        keep;

  always_comb begin
    if (round_start) begin
      since_next = 8'd1;
    end else if (since_round != 8'hFF) begin
      since_next = since_round + 8'd1;
    end else begin
      since_next = since_round;
    end
  end

  // The age compare is made a cycle early for every subchannel, so that the
  // arriving index only selects a registered bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= '1;
    end else begin
      for (int s = 0; s < 16; s++) begin
        late[s] <= since_next >= 8'(FIRST_AGE + 4 * s);
      end
    end
  end

  assign keep = late[in_word[27:24]] ? keep_last : keep_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_round   <= '1;
      keep_last     <= 1'b0;
      keep_previous <= 1'b0;
    end else begin
      since_round <= since_next;
      if (round_start) begin
        keep_last     <= enable & ~flush;
        keep_previous <= keep_last & ~flush;
      end else if (flush) begin
        keep_last     <= 1'b0;
        keep_previous <= 1'b0;
      end
    end
  end

  // FIFO
  logic [27:0] fifo_word [16];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        fifo_empty;
  logic        fifo_full;
  logic        push;
  logic        take;
  logic        out_full;
  logic        load;

  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full  = (write_pointer[3:0] == read_pointer[3:0]) & (write_pointer[4] != read_pointer[4]);
  assign push       = in_any & keep & ~flush & ~fifo_full;

  // sym_ready goes straight into the load enable so that a symbol advances
  // in exactly the cycle in which the demapper takes it.
  assign take = sym_valid & sym_ready;
  assign load = ~flush & ~fifo_empty & (~out_full | take);

  // Every entry is clocked only in the cycle in which it is written.
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[3:0] == 4'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    // A register of its own for each entry, because sign-off's RTL reader
    // takes an array whose elements have different clocks for a memory.
    logic [27:0] entry_word;

    always_ff @(posedge entry_clock) begin
      entry_word <= in_word;
    end

    assign fifo_word[k] = entry_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_drop     <= 1'b0;
    end else begin
      fifo_drop <= in_any & keep & ~flush & fifo_full;
      if (flush) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 5'd1;
        end
        if (load) begin
          read_pointer <= read_pointer + 5'd1;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  // The output registers stay on the free clock, because they are the sym_
  // port registers, whose clock arrival the port window fixes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full  <= 1'b0;
      sym_valid <= 1'b0;
      sym_index <= '0;
      sym_i     <= '0;
      sym_q     <= '0;
    end else begin
      if (flush) begin
        out_full  <= 1'b0;
        sym_valid <= 1'b0;
      end else begin
        out_full  <= load | (out_full & ~take);
        sym_valid <= (load | (out_full & ~take)) & enable;
      end
      if (load) begin
        {sym_index, sym_i, sym_q} <= fifo_word[read_pointer[3:0]];
      end
    end
  end

  // CHECKS
  onehot_inputs : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(in_valid));

endmodule
