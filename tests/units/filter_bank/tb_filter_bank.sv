// Unit testbench of the filter bank, driven by a command file.
module tb_filter_bank;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        run = 1'b0;
  logic        band = 1'b0;
  logic        sample_valid = 1'b0;
  logic [11:0] sample = 12'd0;
  logic        proto_req = 1'b0;
  logic        proto_write = 1'b0;
  logic [8:0]  proto_addr = 9'd0;
  logic [15:0] proto_wdata = 16'd0;
  logic        proto_done;
  logic [15:0] proto_rdata;
  logic        out_valid;
  logic [3:0]  out_index;
  logic        out_frame_odd;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        running;

  always #5 clk = !clk;

  fb_filter_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .run           (run),
    .band          (band),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .proto_req     (proto_req),
    .proto_write   (proto_write),
    .proto_addr    (proto_addr),
    .proto_wdata   (proto_wdata),
    .proto_done    (proto_done),
    .proto_rdata   (proto_rdata),
    .out_valid     (out_valid),
    .out_index     (out_index),
    .out_frame_odd (out_frame_odd),
    .out_i         (out_i),
    .out_q         (out_q),
    .running       (running)
  );

  int errors = 0;
  int segment = 0;
  int log_file;

  // OUTPUT LOG AND STREAM CHECKS
  // Within a frame the outputs come every second cycle in subchannel order.
  int   last_output = -100;
  int   cycle = 0;
  logic expect_odd = 1'b0;
  logic [3:0] expect_index = 4'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      $fwrite(log_file, "O %0d %0d %0d %0d %0d %0d\n", segment, out_index, $signed(out_i), $signed(out_q), out_frame_odd, cycle);
      if (out_index != expect_index || out_frame_odd != expect_odd) begin
        $display("ERROR cycle %0d: output %0d of frame parity %0d, expected %0d of %0d", cycle, out_index, out_frame_odd, expect_index, expect_odd);
        errors++;
      end
      if (out_index != 4'd0 && cycle - last_output != 2) begin
        $display("ERROR cycle %0d: output %0d came %0d cycles after the previous one", cycle, out_index, cycle - last_output);
        errors++;
      end
      if (!running) begin
        $display("ERROR cycle %0d: output while halted", cycle);
        errors++;
      end
      last_output <= cycle;
      expect_index <= out_index + 4'd1;
      if (out_index == 4'd15) begin
        expect_odd <= !expect_odd;
      end
    end
    if (!run) begin
      expect_index <= 4'd0;
      expect_odd <= 1'b0;
    end
  end

  // SAMPLE STORE CHECKS
  // The write buffer never overflows, never waits more than 3 cycles, and
  // its memory is never one of the two being read.
  int buffer_wait = 0;
  int buffer_wait_max = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (dut.u_sample_store.buffer_full && !(|dut.u_sample_store.memory_write)) begin
      buffer_wait <= buffer_wait + 1;
      if (buffer_wait + 1 > buffer_wait_max) begin
        buffer_wait_max <= buffer_wait + 1;
      end
      if (buffer_wait + 1 > 3) begin
        $display("ERROR cycle %0d: write buffer waited %0d cycles", cycle, buffer_wait + 1);
        errors++;
      end
    end else begin
      buffer_wait <= 0;
    end
    if (dut.u_sample_store.pair_ready && dut.u_sample_store.buffer_full && !(|dut.u_sample_store.memory_write)) begin
      $display("ERROR cycle %0d: write buffer overflow", cycle);
      errors++;
    end
    if (|dut.u_sample_store.memory_write) begin
      writes <= writes + 1;
      if (dut.u_sample_store.read_active &&
          (dut.u_sample_store.buffer_memory == dut.u_sample_store.read_memory ||
           dut.u_sample_store.buffer_memory == dut.u_sample_store.upper_memory)) begin
        $display("ERROR cycle %0d: write into a memory being read", cycle);
        errors++;
      end
    end
  end

  // COMMANDS
  // Every access must be answered exactly four cycles after its request.
  task automatic prototype_access(input logic write, input int address, input int data);
    int wait_cycles;
    @(negedge clk);
    proto_req   = 1'b1;
    proto_write = write;
    proto_addr  = 9'(address);
    proto_wdata = 16'(data);
    @(negedge clk);
    proto_req = 1'b0;
    wait_cycles = 1;
    while (!proto_done && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles != 4) begin
      $display("ERROR: prototype access at %h answered after %0d cycles", address, wait_cycles);
      errors++;
    end
    if (!write && proto_rdata != 16'(data)) begin
      $display("ERROR: h read back %h at %h, expected %h", proto_rdata, address, 16'(data));
      errors++;
    end
  endtask

  initial begin
    string command_name;
    string log_name;
    int    command_file;
    int    code;
    int    first;
    int    second;
    int    samples;
    string op;

    if (!$value$plusargs("commands=%s", command_name)) $fatal(1, "no +commands");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
    command_file = $fopen(command_name, "r");
    log_file = $fopen(log_name, "w");
    if (command_file == 0 || log_file == 0) $fatal(1, "cannot open files");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (!$feof(command_file)) begin
      code = $fscanf(command_file, "%s %h %h\n", op, first, second);
      if (code < 1) break;
      case (op)
        "W": prototype_access(1'b1, first, second);
        "R": prototype_access(1'b0, first, second);
        "B": band = first[0];
        "G": begin
          segment++;
          samples = 0;
          @(negedge clk);
          run = 1'b1;
        end
        "S": begin
          repeat (first - 1) @(negedge clk);
          sample_valid = 1'b1;
          sample = 12'(second);
          if (samples % 16 == 15) begin
            $fwrite(log_file, "L %0d %0d\n", segment, cycle);
          end
          samples++;
          @(negedge clk);
          sample_valid = 1'b0;
        end
        "D": repeat (first) @(negedge clk);
        "H": begin
          run = 1'b0;
          @(negedge clk);
        end
        "Q": begin
          run = 1'b0;
          repeat (first) @(negedge clk);
          segment++;
          samples = 0;
          run = 1'b1;
        end
        default: $fatal(1, "unknown command %s", op);
      endcase
    end

    $fwrite(log_file, "E %0d %0d %0d\n", errors, buffer_wait_max, writes);
    $fclose(log_file);
    $display("bench done: %0d errors, longest write wait %0d cycles, %0d pair writes", errors, buffer_wait_max, writes);
    $finish;
  end

endmodule
