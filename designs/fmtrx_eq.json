{
  "top": "fmtrx_eq",
  "files": [
    "rtl/fmtrx_eq.sv",
    "rtl/eq_*.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fmtrx_tb",
    "files": [
      "rtl/cdc_sync.sv",
      "rtl/clk_gated_or.sv",
      "rtl/clk_inv_pair.sv",
      "rtl/clk_mux2.sv",
      "rtl/clock_mux.sv",
      "rtl/core_ctrl.sv",
      "rtl/ctrl_bridge.sv",
      "rtl/ctrl_counter.sv",
      "rtl/ctrl_switch.sv",
      "rtl/fb_complex_multiplier.sv",
      "rtl/fb_dft.sv",
      "rtl/fb_filter_bank.sv",
      "rtl/fb_mac_array.sv",
      "rtl/fb_mac_lane.sv",
      "rtl/fb_output_stage.sv",
      "rtl/fb_sample_store.sv",
      "rtl/fb_tap_store.sv",
      "rtl/fmtrx.sv",
      "rtl/reset_pipe.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_node.sv",
      "rtl/sram_sp_64x64.sv",
      "rtl/symbol_merge.sv",
      "rtl/timing_loop.sv",
      "rtl/top_adc_port.sv",
      "rtl/top_pipe.sv",
      "rtl/top_ring_port.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_eq0",
    "plusargs": [
      "+test=workload",
      "+test=ready_random +case=workload +seed=11",
      "+test=band_switch",
      "+test=core_reset +case=workload",
      "+test=ring_reset +case=tones",
      "+test=registers +case=tones",
      "+test=slip_slow",
      "+test=slip_fast",
      "+test=scan_capture +case=tones",
      "+test=tap_clear",
      "+test=ring_timeout +case=tones",
      "+test=band_traffic +case=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/equalizer.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fmtrx_eq.func_plc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Upgrading the ALMA Digital System, from Digitization to Correlation: Final Report (polyphase filter bank structure)"
    ]
  }
}