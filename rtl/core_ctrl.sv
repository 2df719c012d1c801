// Registers, core side of the ring bridge and band-switch sequencer.
module core_ctrl (
  input  logic        clk,            // clk_core
  input  logic        rst_n,          // core_rst_n
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [9:0]  bridge_addr,
  input  logic [15:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [15:0] bridge_rdata,
  output logic [1:0]  bridge_status,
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
  input  logic        fifo_drop,
  input  logic        slip_drop,
  input  logic        idle_round
);

endmodule
