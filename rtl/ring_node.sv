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
  input  logic [1:0]  bridge_status
);

endmodule
