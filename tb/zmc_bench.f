+incdir+tb
+define+ISSUE_PHASE_CHECK
rtl/zmc_clock_gate.v
rtl/zmc_counters.v
rtl/zmc_distributor.v
rtl/zmc_egress.v
rtl/zmc_flush_queue.v
rtl/zmc_ingress.v
rtl/zmc_map_cache.v
rtl/zmc_merger.v
rtl/zmc_ram_256x128.v
rtl/zmc_ram_64x28.v
rtl/zmc_regs.v
rtl/zmc_reset_sync.v
rtl/zmc_rf_128x64.v
rtl/zmc_slice.v
rtl/zmc_slice_first_one.v
rtl/zmc_spine_arbiter.v
rtl/zmc_spine_hop.v
rtl/zmc_spine_row_stage.v
rtl/zmc_spine_skid.v
rtl/zmc_spine_split.v
rtl/zmc_top.v
rtl/zmc_window.v
rtl/zmc_zone_state.v
macros/fakeram7_64x28.v
macros/fakeram_256x128.v
macros/fakeregfile_128x64.v
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/zmc_tb_issue_phase.sv
tb/zmc_tb.sv
