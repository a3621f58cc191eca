{
  "top": "gemv_engine",
  "files": [
    "build/eco/src_lp_1_8/rtl/activation_banks.v",
    "build/eco/src_lp_1_8/rtl/bank_ram.v",
    "build/eco/src_lp_1_8/rtl/clock_gate.v",
    "build/eco/src_lp_1_8/rtl/config_node.v",
    "build/eco/src_lp_1_8/rtl/decode_lane.v",
    "build/eco/src_lp_1_8/rtl/drain.v",
    "build/eco/src_lp_1_8/rtl/fp_add32.v",
    "build/eco/src_lp_1_8/rtl/fp_mul_bf16.v",
    "build/eco/src_lp_1_8/rtl/gemv_engine.v",
    "build/eco/src_lp_1_8/rtl/mac_lane.v",
    "build/eco/src_lp_1_8/rtl/reset_sync.v",
    "build/eco/src_lp_1_8/rtl/result_stream.v",
    "build/eco/src_lp_1_8/rtl/ring_segment.v",
    "build/eco/src_lp_1_8/rtl/scale_fifo.v",
    "build/eco/src_lp_1_8/rtl/stream_window.v",
    "build/eco/src_lp_1_8/rtl/synchronizer.v",
    "build/eco/src_lp_1_8/rtl/table_ram.v",
    "build/eco/src_lp_1_8/rtl/tile_control.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemv_engine_tb",
    "files": [
      "build/eco/src_lp_1_8/tb/gemv_engine_tb.sv"
    ],
    "inc": [
      "build/eco/src_lp_1_8/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3",
      "+test=hold",
      "+test=layer",
      "+test=pause",
      "+test=fpspecial",
      "+test=ring",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=reset_both +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.tcl",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gemv_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_advance_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
