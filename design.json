{
  "top": "zmc_top",
  "files": [
    "rtl/zmc_clock_gate.v",
    "rtl/zmc_ram_256x128.v",
    "rtl/zmc_ram_64x28.v",
    "rtl/zmc_rf_128x64.v",
    "rtl/zmc_slice_first_one.v",
    "rtl/zmc_ingress.v",
    "rtl/zmc_zone_state.v",
    "rtl/zmc_window.v",
    "rtl/zmc_map_cache.v",
    "rtl/zmc_flush_queue.v",
    "rtl/zmc_egress.v",
    "rtl/zmc_slice.v",
    "rtl/zmc_reset_sync.v",
    "rtl/zmc_spine_hop.v",
    "rtl/zmc_spine_skid.v",
    "rtl/zmc_spine_split.v",
    "rtl/zmc_spine_arbiter.v",
    "rtl/zmc_spine_row_stage.v",
    "rtl/zmc_distributor.v",
    "rtl/zmc_merger.v",
    "rtl/zmc_regs.v",
    "rtl/zmc_counters.v",
    "rtl/zmc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "clk_axil",
      "period_ns": 1.74,
      "target_ns": 1.74
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zmc_tb",
    "files": [
      "tb/zmc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=completions",
      "+test=refusals",
      "+test=errors",
      "+test=lookups",
      "+test=resets",
      "+test=config",
      "+test=backpressure",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zmc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "zmc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/zmc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
