{
  "top": "sched_tile",
  "files": [
    "rtl/sched_pkg.sv",
    "rtl/sched_clock_gate.sv",
    "rtl/tile_write.sv",
    "rtl/tile_wakeup.sv",
    "rtl/tile_request.sv",
    "rtl/tile_age.sv",
    "rtl/tile_picker.sv",
    "rtl/tile_issue.sv",
    "rtl/sched_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sched_tb",
    "files": [
      "rtl/sched_clock_mux.sv",
      "rtl/sched_reset_sync.sv",
      "rtl/sched_config.sv",
      "rtl/sched_scoreboard.sv",
      "rtl/sched_dispatch.sv",
      "rtl/sched_steer.sv",
      "rtl/sched_lane.sv",
      "rtl/sched_lane_match.sv",
      "rtl/sched_broadcast.sv",
      "rtl/sched_credits.sv",
      "rtl/sched_clamp.sv",
      "rtl/sched_issue_out.sv",
      "rtl/sched_top.sv",
      "tb/sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=dispatch",
      "+test=core_reset",
      "+test=vector_reset",
      "+test=config",
      "+test=stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sched_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sched_tile/block.mk",
    "sdc": [
      "constraints/sched_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
