# Slice sign-off settings shared by the pre-update and the ECO runs

[[mode]]
name = "func"
sdc = ["constraints/zmc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zmc_slice_shift.sdc"]

# Macros: the kit's views, our own models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the eight chains are stitched after the first global placement. The RTL ties scan_out low."

# Port budgets. The spine owns 450 ps of every core period outside the
# slice, in both modes.
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lkp_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "aresp_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lres_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "flush_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evt_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "busy"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top drives the slice's reset from a register beside it
[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan chains run from slice to slice through the spine, which keeps the
# same share of the period in shift.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.450]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock and scan enable
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[vars]
phase = "load"

# Power over one phase of the workload run: full load by default, idle with -D phase=idle
[power]
workload = "test=workload"
from_ns = "${phase}_start_ns"
to_ns = "${phase}_end_ns"
