{
  "top": "fmtrx",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_plc",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_tp",
      "period_ns": 14.153,
      "target_ns": 14.153
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmtrx_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
  "model": "model/fmtrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fmtrx_eq"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fmtrx.func_plc.sdc"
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