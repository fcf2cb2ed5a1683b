{
  "top": "fhrx",
  "files": [
    "rtl/fhrx_clock_gate.sv",
    "rtl/fhrx_counters.sv",
    "rtl/fhrx_cursor.sv",
    "rtl/fhrx_det_port.sv",
    "rtl/fhrx_expand.sv",
    "rtl/fhrx_grid.sv",
    "rtl/fhrx_ingress.sv",
    "rtl/fhrx_join_queue.sv",
    "rtl/fhrx_mask_table.sv",
    "rtl/fhrx_prefix.sv",
    "rtl/fhrx_regs.sv",
    "rtl/fhrx_replay.sv",
    "rtl/fhrx_reset_sync.sv",
    "rtl/fhrx_scatter.sv",
    "rtl/fhrx_sram.sv",
    "rtl/fhrx_tile_ctrl.sv",
    "rtl/fhrx_unpack.sv",
    "rtl/fhrx_window.sv",
    "rtl/fhrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.808,
      "target_ns": 1.808
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fhrx_tb",
    "files": [
      "tb/fhrx_tb_pkg.sv",
      "tb/fhrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=random +seed=1",
      "+test=random +seed=2 +line_rate",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=regs",
      "+test=release",
      "+test=conflict",
      "+test=latency",
      "+test=case"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fhrx_ref.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fhrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
