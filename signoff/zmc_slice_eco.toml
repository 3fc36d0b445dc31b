# Slice after the kit-update ECO, judged under the updated kit
include = ["signoff/zmc_slice.limits.toml", "signoff/zmc_slice_common.toml"]
design = "designs/zmc_slice.json"

[files]
synth = "build/zmc_slice/synth/synth.v"
def = "build/zmc_slice_eco/6_final.def"
gds = "build/zmc_slice_eco/6_final.gds"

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

# The ECO starts from the pre-update routed slice, and keeps its logic, pins
# and outline
[frozen]
start = "build/zmc_slice/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "kit-update ECO: banned cells swapped for their twins, repair by sizing and buffering only"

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
