{
  "top": "nulling_engine",
  "files": [
    "rtl/nulling_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/regfile_128x64.sv",
    "rtl/capture_buffer.sv",
    "rtl/scheduler.sv",
    "rtl/boundary_pe.sv",
    "rtl/internal_pe.sv",
    "rtl/factor_store.sv",
    "rtl/flush_unit.sv",
    "rtl/weight_history.sv",
    "rtl/config_port.sv",
    "rtl/nulling_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nulling_engine_tb",
    "files": [
      "tb/bench_probe_pkg.sv",
      "tb/nulling_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=empty_history +then=close_after_quiet",
      "+test=partial_burst +then=control_clear",
      "+test=quiet_time",
      "+test=zero_and_silent +then=forget_extremes",
      "+test=flush",
      "+test=strobe_race +then=history_deadline",
      "+test=counters +then=clear_collision",
      "+test=factor_window",
      "+test=gap_wrap",
      "+test=held_strobe +then=strobe_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nulling_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_reestimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "T. Asai and T. Matsumoto, A Systolic Array RLS Processor, IEICE Transactions on Communications, E84-B(5)"
    ]
  }
}
