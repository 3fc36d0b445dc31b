{
  "top": "zmc_slice",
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
    "rtl/zmc_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.87,
      "target_ns": 0.87
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zmc_tb",
    "files": [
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
      "rtl/zmc_top.v",
      "tb/zmc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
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
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.tcl",
    "sdc": [
      "constraints/zmc_slice_func.sdc"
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
