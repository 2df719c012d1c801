// Registers, core side of the ring bridge and band-switch sequencer.
module core_ctrl (
  input  logic        clk,            // clk_core
  input  logic        rst_n,          // core_rst_n
  input  logic        test_enable = 1'b0,
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_addr,
  input  logic [15:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [15:0] bridge_rdata,
  output logic [1:0]  bridge_status,
  input  logic        bridge_open,
  output logic        bridge_idle,
  output logic        band_select,
  input  logic        select_active,
  output logic        fb_run,
  output logic        fb_band,
  output logic        proto_req,
  output logic        proto_write,
  output logic [8:0]  proto_addr,
  output logic [15:0] proto_wdata,
  input  logic        proto_done,
  input  logic [15:0] proto_rdata,
  input  logic        fb_running,
  output logic        adc_enable,
  output logic        sym_enable,
  output logic        sym_flush,
  output logic        cfg_band,
  output logic        cfg_adapt,
  output logic [3:0]  cfg_step_ff,
  output logic [3:0]  cfg_step_fb,
  output logic        cfg_clear,
  output logic        cfg_clear_band,
  input  logic        clear_busy,
  output logic [15:0] loop_kp,
  output logic [15:0] loop_ki,
  input  logic        round_start,
  input  logic        sample_valid = 1'b0,  // ADC sample offered to the filter bank
  input  logic        delivery = 1'b0,      // last subchannel sample of a round's delivery
  output logic        merge_flush,    // sym_flush, sym_enable and round_start one cycle later,
  output logic        merge_enable,   // launched towards the merge in the east strip
  output logic        merge_round_start,
  input  logic        fifo_drop,      // from the merge, landed here before the counter
  input  logic        slip_drop,
  input  logic        idle_round
);

  localparam logic [15:0] ID_VALUE      = 16'h4D58;
  localparam logic [15:0] LOOP_KP_RESET = 16'h003C;
  localparam logic [15:0] LOOP_KI_RESET = 16'h0008;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_GUARD       = 10'h003;
  localparam logic [9:0] ADDR_FREEZE      = 10'h004;
  localparam logic [9:0] ADDR_STEP_FF     = 10'h005;
  localparam logic [9:0] ADDR_STEP_FB     = 10'h006;
  localparam logic [9:0] ADDR_LOOP_KP     = 10'h007;
  localparam logic [9:0] ADDR_LOOP_KI     = 10'h008;
  localparam logic [9:0] ADDR_TAP_CLEAR   = 10'h009;
  localparam logic [9:0] ADDR_FIFO_DROPS  = 10'h00A;
  localparam logic [9:0] ADDR_SLIP_DROPS  = 10'h00B;
  localparam logic [9:0] ADDR_IDLE_ROUNDS = 10'h00C;
  localparam logic [9:0] ADDR_PROTO_ADDR  = 10'h010;
  localparam logic [9:0] ADDR_PROTO_DATA  = 10'h011;

  localparam logic [1:0] DONE     = 2'd0;
  localparam logic [1:0] REJECTED = 2'd1;

  logic        access_start;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [15:0] access_rdata;
  logic [1:0]  access_status;

  logic        ctrl_band;
  logic        ctrl_fb_run;
  logic        ctrl_adapt_en;
  logic [15:0] guard;
  logic [15:0] freeze;
  logic [8:0]  proto_address;
  logic [15:0] fifo_drops;
  logic [15:0] slip_drops;
  logic [15:0] idle_rounds;

  logic        accepted;
  logic [15:0] read_value;
  logic        write_now;
  logic        proto_start;
  logic        proto_wait;
  logic        switch_start;
  logic        window;
  logic        freezing;

  // BRIDGE
  ctrl_bridge u_bridge (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .bridge_req    (bridge_req),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .bridge_status (bridge_status),
    .bridge_open   (bridge_open),
    .bridge_idle   (bridge_idle),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_status (access_status)
  );

  // DECODE
  always_comb begin
    accepted   = 1'b0;
    read_value = '0;

    case (access_addr)
      ADDR_ID: begin
        accepted   = !access_write;
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        // A new band while a switch window is open would move the mux
        // select before the mux has settled.
        accepted   = !(access_write && window && access_wdata[0] != ctrl_band);
        read_value = {13'd0, ctrl_adapt_en, ctrl_fb_run, ctrl_band};
      end
      ADDR_STATUS: begin
        accepted   = !access_write;
        read_value = {12'd0, fb_running, clear_busy, window | freezing, select_active};
      end
      ADDR_GUARD: begin
        accepted   = 1'b1;
        read_value = guard;
      end
      ADDR_FREEZE: begin
        accepted   = 1'b1;
        read_value = freeze;
      end
      ADDR_STEP_FF: begin
        accepted   = 1'b1;
        read_value = {12'd0, cfg_step_ff};
      end
      ADDR_STEP_FB: begin
        accepted   = 1'b1;
        read_value = {12'd0, cfg_step_fb};
      end
      ADDR_LOOP_KP: begin
        accepted   = 1'b1;
        read_value = loop_kp;
      end
      ADDR_LOOP_KI: begin
        accepted   = 1'b1;
        read_value = loop_ki;
      end
      ADDR_TAP_CLEAR: begin
        accepted = !(access_write && clear_busy);
      end
      ADDR_FIFO_DROPS: begin
        accepted   = !access_write;
        read_value = fifo_drops;
      end
      ADDR_SLIP_DROPS: begin
        accepted   = !access_write;
        read_value = slip_drops;
      end
      ADDR_IDLE_ROUNDS: begin
        accepted   = !access_write;
        read_value = idle_rounds;
      end
      ADDR_PROTO_ADDR: begin
        accepted   = 1'b1;
        read_value = {7'd0, proto_address};
      end
      ADDR_PROTO_DATA: begin
        accepted = !(ctrl_fb_run || fb_running);
      end
      default: begin
        accepted = 1'b0;
      end
    endcase
  end

  assign write_now    = access_start && accepted && access_write;
  assign proto_start  = access_start && accepted && (access_addr == ADDR_PROTO_DATA);
  assign switch_start = write_now && (access_addr == ADDR_CTRL) && (access_wdata[0] != ctrl_band);

  // ACCESS RESULT
  always_comb begin
    access_done   = 1'b0;
    access_rdata  = '0;
    access_status = REJECTED;

    if (proto_wait) begin
      access_done   = proto_done;
      access_rdata  = proto_write ? 16'h0000 : proto_rdata;
      access_status = DONE;
    end else if (access_start && !proto_start) begin
      access_done   = 1'b1;
      access_rdata  = (accepted && !access_write) ? read_value : 16'h0000;
      access_status = accepted ? DONE : REJECTED;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_band      <= 1'b0;
      ctrl_fb_run    <= 1'b0;
      ctrl_adapt_en  <= 1'b0;
      guard          <= 16'd1024;
      freeze         <= 16'd24;
      cfg_step_ff    <= 4'd8;
      cfg_step_fb    <= 4'd8;
      loop_kp        <= LOOP_KP_RESET;
      loop_ki        <= LOOP_KI_RESET;
      cfg_clear      <= 1'b0;
      cfg_clear_band <= 1'b0;
      proto_address  <= '0;
    end else begin
      cfg_clear <= 1'b0;

      if (write_now) begin
        case (access_addr)
          ADDR_CTRL: begin
            ctrl_band     <= access_wdata[0];
            ctrl_fb_run   <= access_wdata[1];
            ctrl_adapt_en <= access_wdata[2];
          end
          ADDR_GUARD: begin
            guard <= access_wdata;
          end
          ADDR_FREEZE: begin
            freeze <= access_wdata;
          end
          ADDR_STEP_FF: begin
            cfg_step_ff <= access_wdata[3:0];
          end
          ADDR_STEP_FB: begin
            cfg_step_fb <= access_wdata[3:0];
          end
          ADDR_LOOP_KP: begin
            loop_kp <= access_wdata;
          end
          ADDR_LOOP_KI: begin
            loop_ki <= access_wdata;
          end
          ADDR_TAP_CLEAR: begin
            cfg_clear      <= 1'b1;
            cfg_clear_band <= access_wdata[0];
          end
          ADDR_PROTO_ADDR: begin
            proto_address <= access_wdata[8:0];
          end
          default: begin
          end
        endcase
      end

      // the tap index wraps within its band
      if (proto_wait && proto_done) begin
        proto_address[7:0] <= proto_address[7:0] + 8'd1;
      end
    end
  end

  // PROTOTYPE ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proto_req  <= 1'b0;
      proto_wait <= 1'b0;
    end else begin
      proto_req <= proto_start;
      if (proto_start) begin
        proto_wait <= 1'b1;
      end else if (proto_done) begin
        proto_wait <= 1'b0;
      end
    end
  end

  assign proto_write = access_write;
  assign proto_addr  = proto_address;
  assign proto_wdata = access_wdata;

  // BAND SWITCH
  ctrl_switch u_switch (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .start         (switch_start),
    .band          (access_wdata[0]),
    .select_active (select_active),
    .guard         (guard),
    .freeze        (freeze),
    .round_start   (round_start),
    .band_select   (band_select),
    .window        (window),
    .freezing      (freezing),
    .flush         (sym_flush)
  );

  // ROUNDS IN FLIGHT
  // A band write discards every round that has taken a sample by then. Such
  // a round can start after the window, with a short GUARD or when the first
  // samples after the window complete it, so the rounds still open at the
  // write are counted, each is marked stale at its delivery, and the merge
  // sees its enable low with their round_start. The partitions and the loop
  // process them as usual.
  logic       round_begin;
  logic [4:0] round_samples;          // samples of the open delivery taken so far
  logic [1:0] rounds_open;            // rounds begun and not yet delivered
  logic [1:0] rounds_open_next;
  logic [1:0] stale_count;            // rounds open at the last band write, still to deliver
  logic       stale_round;            // the round delivered last is discarded

  assign round_begin      = sample_valid && round_samples == 5'd0;
  assign rounds_open_next = rounds_open + 2'(round_begin) - 2'(delivery);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_samples <= '0;
      rounds_open   <= '0;
      stale_count   <= '0;
      stale_round   <= 1'b0;
    end else begin
      if (!ctrl_fb_run) begin
        round_samples <= '0;
        rounds_open   <= '0;
        stale_count   <= '0;
      end else begin
        if (sample_valid) begin
          round_samples <= round_samples + 5'd1;
        end
        rounds_open <= rounds_open_next;
        if (switch_start) begin
          stale_count <= rounds_open_next;
        end else if (delivery && stale_count != 2'd0) begin
          stale_count <= stale_count - 2'd1;
        end
      end

      // The write also marks a round delivered in its own cycle, or one
      // delivered earlier whose round_start has not come yet.
      if (switch_start) begin
        stale_round <= 1'b1;
      end else if (delivery) begin
        stale_round <= stale_count != 2'd0;
      end
    end
  end

  assign adc_enable = !window;
  assign sym_enable = !window;
  // A stale round is frozen too, because with a short window or FREEZE = 0
  // it is delivered after the window with old samples and the new band.
  assign cfg_adapt  = ctrl_adapt_en && !window && !freezing && stale_count == 2'd0;
  assign cfg_band   = ctrl_band;
  assign fb_band    = ctrl_band;
  assign fb_run     = ctrl_fb_run;

  // MERGE STRIP
  // The merge sits in the east strip, 3.7 mm away. Its controls leave from
  // registers that drive nothing else, and its drop pulse lands in a register
  // here before it reaches the counter. The enable falls for one cycle with
  // the round_start of a stale round. No symbol can wait at the output then,
  // because every earlier round is stale or flushed.
  logic fifo_drop_landed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_flush       <= 1'b0;
      merge_enable      <= 1'b1;
      merge_round_start <= 1'b0;
      fifo_drop_landed  <= 1'b0;
    end else begin
      merge_flush       <= sym_flush;
      merge_enable      <= sym_enable && !(round_start && stale_round);
      merge_round_start <= round_start;
      fifo_drop_landed  <= fifo_drop;
    end
  end

  // STATUS COUNTERS
  ctrl_counter u_fifo_drops (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .event_pulse (fifo_drop_landed),
    .count       (fifo_drops)
  );

  ctrl_counter u_slip_drops (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .event_pulse (slip_drop),
    .count       (slip_drops)
  );

  ctrl_counter u_idle_rounds (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .event_pulse (idle_round),
    .count       (idle_rounds)
  );

  // CHECKS
  // Up to three rounds are open at full rate, because a delivery completes
  // about 100 cycles after its last sample.
  rounds_open_room : assert property (@(posedge clk) disable iff (!rst_n)
    round_begin && !delivery |-> rounds_open != 2'd3);

endmodule
