// Ring node of the block and ring side of the bridge into clk_core.
module ring_node (
  input  logic        clk,            // clk_ring_int
  input  logic        rst_n,          // synchronized rst_ring_n
  input  logic        core_rst_n_raw, // rst_core_n pin
  input  logic        ring_in_valid,
  input  logic        ring_in_resp,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_node,
  input  logic [9:0]  ring_in_addr,
  input  logic [15:0] ring_in_data,
  input  logic [1:0]  ring_in_status,
  output logic        ring_out_valid,
  output logic        ring_out_resp,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_node,
  output logic [9:0]  ring_out_addr,
  output logic [15:0] ring_out_data,
  output logic [1:0]  ring_out_status,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [15:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [15:0] bridge_rdata,
  input  logic [1:0]  bridge_status,
  output logic        bridge_open,    // link to the core side open
  input  logic        bridge_idle = 1'b1  // core side armed and idle, or not yet seen the link closed
);

  localparam logic [3:0] NODE    = 4'h3;
  localparam int         TIMEOUT = 64;     // ring cycles from the accepting slot

  localparam logic [1:0] REJECTED  = 2'd1;
  localparam logic [1:0] IN_RESET  = 2'd2;
  localparam logic [1:0] TIMED_OUT = 2'd3;

  logic       core_released;          // low from a core reset until the next edge
  logic       core_up_synced;
  logic       core_up_delay;
  logic       core_up;
  logic       ack_seen;
  logic       idle_seen;
  logic       active;                 // an access owns the bridge
  logic       answered;               // that access was already answered by the time-out
  logic       draining;               // late acknowledge seen, waiting for it to fall
  logic [5:0] timer;
  logic       response_valid;
  logic       response_write;
  logic [9:0] response_addr;
  logic [15:0] response_data;
  logic [1:0] response_status;
  logic       for_us;
  logic       busy;
  logic       accept;
  logic       answer_now;
  logic [1:0] answer_status;
  logic       slot_free;
  logic       acknowledged;
  logic       time_out;
  logic       raise;

  // CORE RESET FLAG
  // The pin clears core_released at once, so a reset shorter than a ring
  // cycle is still caught, and the node's logic sees it only through the
  // synchronizer behind it. The flag falls two edges after the pin and rises
  // four edges after it, which leaves the core side time to come out of reset.
  always_ff @(posedge clk or negedge core_rst_n_raw) begin
    if (!core_rst_n_raw) begin
      core_released <= 1'b0;
    end else begin
      core_released <= 1'b1;
    end
  end

  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_released),
    .sync_out (core_up_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up_delay <= 1'b1;
    end else begin
      core_up_delay <= core_up_synced;
    end
  end

  assign core_up = core_up_synced & core_up_delay;

  // ACKNOWLEDGE
  // Resets to high so that after a ring reset no request is raised before
  // the real acknowledge has been seen low.
  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_ack),
    .sync_out (ack_seen)
  );

  // CORE SIDE IDLE
  // Resets to high, so that only a low that the core side really drives can
  // open the link below.
  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_idle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_idle),
    .sync_out (idle_seen)
  );

  // LINK
  // The link closes on a ring reset and while the node sees the core in
  // reset, and opens again once bridge_idle is low, which the core side
  // drives after it has seen the link closed or while it runs an access. The
  // core side arms only after it has seen the link closed and open again, so
  // it never takes a request from before a reset on either side. A core side
  // whose clock stopped, idle or just out of reset, keeps the link closed,
  // because a request caught in its synchronizer would otherwise start an
  // access with the fields of the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_open <= 1'b0;
    end else if (~core_up) begin
      bridge_open <= 1'b0;
    end else if (~idle_seen) begin
      bridge_open <= 1'b1;
    end
  end

  // SLOT DECISION
  assign for_us        = ring_in_valid & ~ring_in_resp & (ring_in_node == NODE);
  assign busy          = active | draining | response_valid;
  assign accept        = for_us & core_up & ~busy;
  assign answer_now    = for_us & ~accept;
  assign answer_status = core_up ? REJECTED : IN_RESET;
  assign slot_free     = ~ring_in_valid | accept;

  always_comb begin
    ring_out_valid  = 1'b0;
    ring_out_resp   = 1'b0;
    ring_out_write  = 1'b0;
    ring_out_node   = '0;
    ring_out_addr   = '0;
    ring_out_data   = '0;
    ring_out_status = '0;

    if (answer_now) begin
      ring_out_valid  = 1'b1;
      ring_out_resp   = 1'b1;
      ring_out_write  = ring_in_write;
      ring_out_node   = NODE;
      ring_out_addr   = ring_in_addr;
      ring_out_data   = ring_in_write ? ring_in_data : 16'h0000;
      ring_out_status = answer_status;
    end else if (ring_in_valid & ~for_us) begin
      ring_out_valid  = 1'b1;
      ring_out_resp   = ring_in_resp;
      ring_out_write  = ring_in_write;
      ring_out_node   = ring_in_node;
      ring_out_addr   = ring_in_addr;
      ring_out_data   = ring_in_data;
      ring_out_status = ring_in_status;
    end else if (response_valid) begin
      ring_out_valid  = 1'b1;
      ring_out_resp   = 1'b1;
      ring_out_write  = response_write;
      ring_out_node   = NODE;
      ring_out_addr   = response_addr;
      ring_out_data   = response_data;
      ring_out_status = response_status;
    end
  end

  // BRIDGE
  // response_write, response_addr and response_data hold the request from the
  // accepting edge on and become its response.
  assign acknowledged = active & bridge_req & ack_seen;
  assign time_out     = active & ~answered & ~acknowledged & (timer == 6'(TIMEOUT - 1));
  assign raise        = core_up & bridge_open & active & ~answered & ~time_out & ~bridge_req & ~ack_seen & idle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      answered        <= 1'b0;
      draining        <= 1'b0;
      timer           <= '0;
      bridge_req      <= 1'b0;
      response_valid  <= 1'b0;
      response_write  <= 1'b0;
      response_addr   <= '0;
      response_data   <= '0;
      response_status <= '0;
    end else begin
      if (response_valid & slot_free & ~answer_now) begin
        response_valid <= 1'b0;
      end

      if (draining & ~ack_seen) begin
        draining <= 1'b0;
      end

      if (active & ~answered) begin
        timer <= timer + 6'd1;
      end

      if (accept) begin
        active         <= 1'b1;
        timer          <= '0;
        response_write <= ring_in_write;
        response_addr  <= ring_in_addr;
        response_data  <= ring_in_data;
      end

      if (~core_up) begin
        active     <= 1'b0;
        answered   <= 1'b0;
        draining   <= 1'b0;
        bridge_req <= 1'b0;
        if (active & ~answered) begin
          response_valid  <= 1'b1;
          response_status <= IN_RESET;
          if (~response_write) begin
            response_data <= 16'h0000;
          end
        end
      end else if (acknowledged) begin
        active     <= 1'b0;
        answered   <= 1'b0;
        bridge_req <= 1'b0;
        if (answered) begin
          draining <= 1'b1;
        end else begin
          response_valid  <= 1'b1;
          response_status <= bridge_status;
          if (~response_write) begin
            response_data <= bridge_rdata;
          end
        end
      end else if (time_out) begin
        response_valid  <= 1'b1;
        response_status <= TIMED_OUT;
        if (~response_write) begin
          response_data <= 16'h0000;
        end

        // A request that was never raised is dropped. A raised one stays
        // up until its late acknowledge has come and gone.
        if (bridge_req) begin
          answered <= 1'b1;
        end else begin
          active <= 1'b0;
        end
      end else if (raise) begin
        bridge_req <= 1'b1;
      end
    end
  end

  // REQUEST FIELDS
  // No reset. The core side takes these on a clk_core edge while its copy of
  // the request is high, which can be after a ring reset has cleared the
  // request, so they change only as a new request rises on an open link.
  always_ff @(posedge clk) begin
    if (raise) begin
      bridge_write <= response_write;
      bridge_addr  <= response_addr;
      bridge_wdata <= response_data;
    end
  end

endmodule
