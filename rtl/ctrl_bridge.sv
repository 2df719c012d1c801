// Core side of the ring bridge, a four-phase handshake with held address and data.
module ctrl_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_addr,
  input  logic [15:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [15:0] bridge_rdata,
  output logic [1:0]  bridge_status,
  input  logic        bridge_open,    // ring node's link open
  output logic        bridge_idle,    // low once the link was seen closed, high again when armed
  output logic        access_start,   // one cycle, the access fields below are held
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,    // can come with access_start
  input  logic [15:0] access_rdata,
  input  logic [1:0]  access_status
);

  typedef enum logic [1:0] {
    DISARMED,
    IDLE,
    BUSY,
    ACKED
  } state_t;

  state_t state;
  logic   req_seen;
  logic   open_seen;
  logic   closed_seen;                // link seen closed since last armed
  logic   disarm;
  logic   cancelled;                  // request fell before the access finished

  // REQUEST
  // Resets to high, so that after a core reset a request is only taken once
  // it has been seen low.
  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_req),
    .sync_out (req_seen)
  );

  // LINK
  // Resets to high, so that after a core reset the link counts as seen closed
  // only once the ring node has really closed it. Until then a request may
  // still come from before the reset.
  cdc_sync #(
    .RESET_VALUE (1'b1)
  ) u_open_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_open),
    .sync_out (open_seen)
  );

  assign disarm = closed_seen || !open_seen;

  // HANDSHAKE
  // bridge_idle is high from a reset until the link is seen closed, so that
  // the node opens the link only after the core side has seen it closed. It
  // is low while an access runs and high again once the bridge is armed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= DISARMED;
      closed_seen   <= 1'b0;
      cancelled     <= 1'b0;
      access_start  <= 1'b0;
      bridge_ack    <= 1'b0;
      bridge_idle   <= 1'b1;
    end else begin
      access_start <= 1'b0;

      if (!open_seen) begin
        closed_seen <= 1'b1;
      end

      case (state)
        DISARMED: begin
          if (!open_seen) begin
            bridge_idle <= 1'b0;
          end else if (closed_seen && !req_seen) begin
            state       <= IDLE;
            closed_seen <= 1'b0;
            bridge_idle <= 1'b1;
          end
        end

        IDLE: begin
          if (!open_seen) begin
            state       <= DISARMED;
            bridge_idle <= 1'b0;
          end else if (req_seen) begin
            state        <= BUSY;
            bridge_idle  <= 1'b0;
            cancelled    <= 1'b0;
            access_start <= 1'b1;
          end
        end

        BUSY: begin
          if (!req_seen) begin
            cancelled <= 1'b1;
          end

          // After a ring reset in mid-access the request has fallen, so the
          // access ends without an acknowledge.
          if (access_done) begin
            if (cancelled || !req_seen) begin
              state       <= disarm ? DISARMED : IDLE;
              bridge_idle <= !disarm;
            end else begin
              state      <= ACKED;
              bridge_ack <= 1'b1;
            end
          end
        end

        ACKED: begin
          if (!req_seen) begin
            state       <= disarm ? DISARMED : IDLE;
            bridge_ack  <= 1'b0;
            bridge_idle <= !disarm;
          end
        end

        default: begin
          state       <= DISARMED;
          bridge_idle <= 1'b0;
        end
      endcase
    end
  end

  // HELD FIELDS
  // The access fields load only when a request is taken and the answer only
  // when it is acknowledged, so both stand on gated clocks. The answer has no
  // reset, because the ring side can take it on the edge after a core reset
  // has cleared the acknowledge.
  logic take;
  logic answer;
  logic take_clock;
  logic answer_clock;

  assign take   = (state == IDLE) && open_seen && req_seen;
  assign answer = (state == BUSY) && access_done && !cancelled && req_seen;

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (take_clock)
  );

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (test_enable),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= bridge_write;
      access_addr  <= bridge_addr;
      access_wdata <= bridge_wdata;
    end
  end

  always_ff @(posedge answer_clock) begin
    bridge_rdata  <= access_rdata;
    bridge_status <= access_status;
  end

endmodule
