# Zone map cache slice (hardened partition, placed eight times).
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeregfile_128x64 = 0.8, fakeram7_64x28 = 0.8 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# Outline set at RTL freeze: 135.432 x 109.08 um at 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 14780
