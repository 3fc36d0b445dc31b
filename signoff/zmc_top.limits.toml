# Zone map cache top level: spine logic and eight slice instances.
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAMs sit inside the slices: each slice's power, their 2.0 and 0.8 mW
# included, comes from that slice's own sign-off run.

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "clk_axil"
modes = ["func"]
period_ns = 1.740
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# Host front end, adjacent on the west edge.
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Read path, north neighbour.
[[timing.port]]
name = "rdp_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Flash back end, across the die on the east edge.
[[timing.port]]
name = "fbe_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite register port, on the divided clock.
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.870]
output_ns = [0.0, 0.870]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and scan ports.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_slice_ops_per_kcycle"
min = 500

[[goal]]
figure = "bench_append_latency_cycles"
max = 9

# Outline set at RTL freeze: two rows of four slices at 62% utilization,
# 10 um channels and the spine, on a 2:1 die (598.32 x 299.16 um).
[[goal]]
figure = "die_area_um2"
max = 179000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
