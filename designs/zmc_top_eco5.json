{
  "top": "zmc_top",
  "files": [
    "build/release_1_3/src/rtl/zmc_clock_gate.v",
    "build/release_1_3/src/rtl/zmc_ram_256x128.v",
    "build/release_1_3/src/rtl/zmc_ram_64x28.v",
    "build/release_1_3/src/rtl/zmc_rf_128x64.v",
    "build/release_1_3/src/rtl/zmc_slice_first_one.v",
    "build/release_1_3/src/rtl/zmc_ingress.v",
    "build/release_1_3/src/rtl/zmc_zone_state.v",
    "build/release_1_3/src/rtl/zmc_window.v",
    "build/release_1_3/src/rtl/zmc_map_cache.v",
    "build/release_1_3/src/rtl/zmc_flush_queue.v",
    "build/release_1_3/src/rtl/zmc_egress.v",
    "build/release_1_3/src/rtl/zmc_slice.v",
    "build/release_1_3/src/rtl/zmc_reset_sync.v",
    "build/release_1_3/src/rtl/zmc_spine_hop.v",
    "build/release_1_3/src/rtl/zmc_spine_skid.v",
    "build/release_1_3/src/rtl/zmc_spine_split.v",
    "build/release_1_3/src/rtl/zmc_spine_arbiter.v",
    "build/release_1_3/src/rtl/zmc_spine_row_stage.v",
    "build/release_1_3/src/rtl/zmc_distributor.v",
    "build/release_1_3/src/rtl/zmc_merger.v",
    "build/release_1_3/src/rtl/zmc_regs.v",
    "build/release_1_3/src/rtl/zmc_counters.v",
    "build/release_1_3/src/rtl/zmc_top.v"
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
      "build/release_1_3/src/tb/zmc_tb.sv"
    ],
    "inc": [
      "build/release_1_3/src/tb"
    ],
    "data": [
      "build/release_1_3/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=completions +flush_credits",
      "+test=refusals +bystander +full_zone",
      "+test=errors",
      "+test=lookups",
      "+test=resets",
      "+test=config",
      "+test=backpressure",
      "+test=cases +case_dir=build/release_1_3/src/tests/cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_3/src/model/zmc_model.py",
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
