{
  "top": "meltwater",
  "files": [
    "rtl/mw_sram.v",
    "rtl/mw_clock_gate.v",
    "rtl/mw_delay_line.v",
    "rtl/mw_stage_position.v",
    "rtl/mw_input_stream.v",
    "rtl/mw_config.v",
    "rtl/mw_control.v",
    "rtl/mw_input_store.v",
    "rtl/mw_interpolator.v",
    "rtl/mw_sort_network.v",
    "rtl/mw_noise_estimator.v",
    "rtl/mw_pass_store.v",
    "rtl/mw_correction_pass.v",
    "rtl/mw_output_stream.v",
    "rtl/meltwater.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "meltwater_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/meltwater_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle +seed=1 +idle_pct=5",
      "+test=idle +seed=2 +idle_pct=5",
      "+test=edges",
      "+test=config",
      "+test=reset +verilator+rand+reset+2",
      "+test=malformed",
      "+test=short",
      "+test=row_end",
      "+test=read_stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/meltwater_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/meltwater_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quad_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
