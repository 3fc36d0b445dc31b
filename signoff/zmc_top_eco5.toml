# Top of release 1.3, timed again with the slices after their functional ECO
# and repaired where they call for it, judged under the updated kit
include = ["signoff/zmc_top.limits.toml", "signoff/zmc_top_bumps.toml", "signoff/zmc_top_common.toml"]
design = "designs/zmc_top_eco5.json"

# clk_axil is clk_core divided by two outside, with rising edges aligned
related_clocks = [["clk_core", "clk_axil"]]

[files]
synth = "build/zmc_top/synth/synth.v"
def = "build/zmc_top_eco5/6_final.def"
gds = "build/zmc_top_eco5/6_final.gds"

# The hardened slice after its functional ECO. Its abstract equals the
# frozen one.
[[macro]]
name = "zmc_slice"
lef = "build/zmc_slice_eco5/views/zmc_slice.lef"
gds = "build/zmc_slice_eco5/6_final.gds"
lib = { slow = "build/zmc_slice_eco5/views/zmc_slice_slow.lib", typical = "build/zmc_slice_eco5/views/zmc_slice_typical.lib", fast = "build/zmc_slice_eco5/views/zmc_slice_fast.lib" }
report = "build/signoff/zmc_slice_eco5/report.json"

# The updated kit: derived Liberty with the banned cells marked dont_use, and
# extraction rules with the raised wire capacitance
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "build/kit_update/rcx_patterns.rules"

# The top's RTL is unchanged, so it starts from release 1.2's top and keeps
# its logic, pins and outline
[frozen]
start = "build/zmc_top_eco3/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "release 1.3: the top timed again with the slices' new views, repair by sizing and buffering only"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
