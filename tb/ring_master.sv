`timescale 1ns / 1ps

module ring_master #(
  parameter logic [3:0] NODE = 4'h3
) (
  input  logic        clk,
  output logic        in_valid,
  output logic        in_resp,
  output logic        in_write,
  output logic [3:0]  in_node,
  output logic [9:0]  in_addr,
  output logic [15:0] in_data,
  output logic [1:0]  in_status,
  input  logic        out_valid,
  input  logic        out_resp,
  input  logic        out_write,
  input  logic [3:0]  out_node,
  input  logic [9:0]  out_addr,
  input  logic [15:0] out_data,
  input  logic [1:0]  out_status
);

  localparam int PASSING = 1;      // rising edges from taking a slot to showing it

  typedef struct packed {
    logic        resp;
    logic        write;
    logic [3:0]  node;
    logic [9:0]  addr;
    logic [15:0] data;
    logic [1:0]  status;
  } packet_t;

  typedef struct {
    packet_t packet;
    longint  edge_seen;            // rising edge at which it was sent or seen
  } slot_t;

  int      response_limit = 400;   // ring cycles before an access is given up
  int      shown = 10;             // errors printed
  bit      checking = '0;
  int      errors = '0;
  int      accesses = '0;
  longint  edges = '0;
  int      latency = '0;                // rising edges from request to answer, of the last access

  slot_t   requests [$];           // our requests still without an answer
  slot_t   passing  [$];           // packets for other nodes, expected back unchanged
  slot_t   answers  [$];

  initial begin
    idle();
  end

  function automatic void error(input string text);
    errors++;
    if (errors <= shown)
      $display("ERROR %t ring: %s", $realtime, text);
  endfunction

  // Fields of an empty slot carry random values, which the node must ignore.
  function automatic void idle();
    in_valid  = 1'b0;
    in_resp   = 1'($urandom);
    in_write  = 1'($urandom);
    in_node   = 4'($urandom);
    in_addr   = 10'($urandom);
    in_data   = 16'($urandom);
    in_status = 2'($urandom);
  endfunction

  always @(posedge clk)
    edges++;

  // OUTGOING PACKETS
  // A packet is driven while the clock is low and taken on the next rising
  // edge, which is rising edge number at, or the next one when at is 0.
  // Two calls in a row fill two slots in a row.
  task automatic put(input packet_t packet, input longint at = 0);
    slot_t slot;
    if (at == 0 && clk !== 1'b0)
      @(negedge clk);
    while (at > 0 && (edges < at - 1 || clk !== 1'b0))
      @(negedge clk);
    if (at > 0 && edges != at - 1)
      error($sformatf("slot %0d asked for at edge %0d", at, edges));
    in_valid  = 1'b1;
    in_resp   = packet.resp;
    in_write  = packet.write;
    in_node   = packet.node;
    in_addr   = packet.addr;
    in_data   = packet.data;
    in_status = packet.status;
    slot.packet    = packet;
    slot.edge_seen = edges + 1;
    if (!packet.resp && packet.node == NODE)
      requests.push_back(slot);
    else
      passing.push_back(slot);
    @(negedge clk);
    idle();
  endtask

  task automatic send(input bit write, input logic [9:0] addr, input logic [15:0] data,
                      input longint at = 0);
    put('{resp: 1'b0, write: write, node: NODE, addr: addr, data: data, status: 2'($urandom)}, at);
  endtask

  task automatic pass(input logic [3:0] node, input bit resp, input bit write,
                      input logic [9:0] addr, input logic [15:0] data, input logic [1:0] status,
                      input longint at = 0);
    put('{resp: resp, write: write, node: node, addr: addr, data: data, status: status}, at);
  endtask

  // Fills count slots in a row with random packets for other nodes and with
  // answers from node 3 to someone else's requests.
  task automatic pass_burst(input int count);
    packet_t packet;
    slot_t   slot;
    @(negedge clk);
    for (int k = 0; k < count; k++) begin
      packet.resp   = 1'($urandom);
      packet.write  = 1'($urandom);
      packet.node   = 4'($urandom);
      packet.addr   = 10'($urandom) | 10'h200;
      packet.data   = 16'($urandom);
      packet.status = 2'($urandom);
      if (packet.node == NODE)
        packet.resp = 1'b1;
      {in_valid, in_resp, in_write, in_node, in_addr, in_data, in_status} = {1'b1, packet};
      slot.packet    = packet;
      slot.edge_seen = edges + 1;
      passing.push_back(slot);
      @(negedge clk);
    end
    idle();
  endtask

  task automatic wait_response(input bit write, input logic [9:0] addr,
                               output logic [15:0] rdata, output logic [1:0] status);
    int waited;
    int found;

    waited = 0;
    found  = -1;
    while (found < 0 && waited < response_limit) begin
      foreach (answers[k])
        if (found < 0 && answers[k].packet.addr == addr && answers[k].packet.write == write)
          found = k;
      // The monitor files an answer at the falling edge, so the search
      // looks again a little later.
      if (found < 0) begin
        @(negedge clk);
        #1;
        waited++;
      end
    end
    if (found < 0) begin
      error($sformatf("no answer to %s 0x%03h within %0d ring cycles",
                      write ? "write" : "read", addr, response_limit));
      rdata   = 'x;
      status  = 'x;
      latency = -1;
      return;
    end
    rdata   = answers[found].packet.data;
    status  = answers[found].packet.status;
    latency = int'(answers[found].edge_seen);
    answers.delete(found);
    accesses++;
  endtask

  task automatic access(input bit write, input logic [9:0] addr, input logic [15:0] wdata,
                        output logic [15:0] rdata, output logic [1:0] status);
    send(write, addr, wdata);
    wait_response(write, addr, rdata, status);
  endtask

  // A ring reset loses whatever the node held.
  function automatic void forget();
    requests.delete();
    passing.delete();
    answers.delete();
  endfunction

  // Answers are matched by address and direction, because a rejected second
  // access is answered before the first.
  function automatic int owner(input packet_t answer);
    foreach (requests[k])
      if (requests[k].packet.addr == answer.addr && requests[k].packet.write == answer.write)
        return k;
    return -1;
  endfunction

  // INCOMING PACKETS
  always @(negedge clk) begin
    packet_t seen;
    slot_t   want;
    slot_t   answer;
    int      k;

    seen = '{resp: out_resp, write: out_write, node: out_node, addr: out_addr,
             data: out_data, status: out_status};

    if (checking) begin
      ring_known: assert (!$isunknown({out_valid, seen}))
        else error($sformatf("unknown value on ring_out_* (valid %b, %h)", out_valid, seen));
      ring_empty: assert (out_valid === 1'b1 || seen === '0)
        else error($sformatf("empty slot leaves with fields %h", seen));
    end

    // A packet that passes through is never held back, so its slot is known.
    if (checking && passing.size() > 0 && edges >= passing[0].edge_seen + PASSING) begin
      want = passing.pop_front();
      ring_passed: assert (out_valid === 1'b1 && seen === want.packet)
        else error($sformatf("packet %h was not passed on, slot shows valid %b %h",
                             want.packet, out_valid, seen));
    end else if (checking && out_valid === 1'b1) begin
      k = owner(seen);
      ring_asked: assert (out_resp && out_node == NODE && k >= 0)
        else error($sformatf("packet %h answers no request and passes nothing", seen));
      if (k >= 0 && out_resp && out_node == NODE) begin
        want = requests[k];
        requests.delete(k);
        ring_write_echo: assert (!want.packet.write || out_data === want.packet.data)
          else error($sformatf("answer to the write of 0x%04h to 0x%03h carries 0x%04h",
                               want.packet.data, out_addr, out_data));
        ring_failed_read: assert (want.packet.write || out_status == 2'd0 || out_data === '0)
          else error($sformatf("failed read of 0x%03h carries 0x%04h", out_addr, out_data));
        answer.packet    = seen;
        answer.edge_seen = edges - want.edge_seen;
        answers.push_back(answer);
      end
    end
  end

endmodule
