// Ring input and output registers at the north edge, in the ring clock domain.
module top_ring_port (
  input  logic        clk,
  input  logic        rst_n,

  // PINS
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

  // NODE SIDE
  output logic        node_in_valid,
  output logic        node_in_resp,
  output logic        node_in_write,
  output logic [3:0]  node_in_node,
  output logic [9:0]  node_in_addr,
  output logic [15:0] node_in_data,
  output logic [1:0]  node_in_status,
  input  logic        node_out_valid,
  input  logic        node_out_resp,
  input  logic        node_out_write,
  input  logic [3:0]  node_out_node,
  input  logic [9:0]  node_out_addr,
  input  logic [15:0] node_out_data,
  input  logic [1:0]  node_out_status
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_in_valid   <= 1'b0;
      node_in_resp    <= 1'b0;
      node_in_write   <= 1'b0;
      node_in_node    <= '0;
      node_in_addr    <= '0;
      node_in_data    <= '0;
      node_in_status  <= '0;
      ring_out_valid  <= 1'b0;
      ring_out_resp   <= 1'b0;
      ring_out_write  <= 1'b0;
      ring_out_node   <= '0;
      ring_out_addr   <= '0;
      ring_out_data   <= '0;
      ring_out_status <= '0;
    end else begin
      node_in_valid   <= ring_in_valid;
      node_in_resp    <= ring_in_resp;
      node_in_write   <= ring_in_write;
      node_in_node    <= ring_in_node;
      node_in_addr    <= ring_in_addr;
      node_in_data    <= ring_in_data;
      node_in_status  <= ring_in_status;
      ring_out_valid  <= node_out_valid;
      ring_out_resp   <= node_out_resp;
      ring_out_write  <= node_out_write;
      ring_out_node   <= node_out_node;
      ring_out_addr   <= node_out_addr;
      ring_out_data   <= node_out_data;
      ring_out_status <= node_out_status;
    end
  end

endmodule
