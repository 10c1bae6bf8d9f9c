{
  "top": "mmse_engine",
  "files": [
    "rtl/mmse_pkg.sv",
    "rtl/mmse_reset_sync.sv",
    "rtl/mmse_clock_gate.sv",
    "rtl/mmse_sram.sv",
    "rtl/mmse_round.sv",
    "rtl/mmse_lane.sv",
    "rtl/mmse_lanes.sv",
    "rtl/mmse_stage.sv",
    "rtl/mmse_opnet.sv",
    "rtl/mmse_norm.sv",
    "rtl/mmse_seq.sv",
    "rtl/mmse_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mmse_engine_tb",
    "files": [
      "tb/mmse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=range",
      "+test=interferer",
      "+test=columns",
      "+test=config_switch",
      "+test=corners",
      "+test=slot_marks",
      "+test=sample_count",
      "+test=stress_a +seed=1",
      "+test=stress_b +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mmse_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mmse_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot24_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
