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
      "rtl/*.sv",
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
      "+test=core_reset +case=tones",
      "+test=ring_reset +case=tones",
      "+test=registers +case=tones",
      "+test=slip_slow",
      "+test=slip_fast",
      "+test=tones",
      "+test=tap_clear",
      "+test=ring_timeout +case=tones"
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