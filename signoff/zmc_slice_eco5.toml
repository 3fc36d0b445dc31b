# Slice of release 1.3: a full zone's record and the flush engine's issue
# slots mended by a functional ECO on release 1.2's routed slice that changes
# only the nets where the mends enter the logic, with smaller drives where
# slack is to spare, judged under the updated kit
include = ["signoff/zmc_slice.limits.toml", "signoff/zmc_slice_common.toml"]
design = "designs/zmc_slice_eco5.json"

# The patched RTL synthesized under the updated kit
[files]
synth = "build/zmc_slice_eco5/synth/synth.v"
def = "build/zmc_slice_eco5/6_final.def"
gds = "build/zmc_slice_eco5/6_final.gds"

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

# The logic changes, so only the slice's ports, pins and outline are held to
# release 1.2's routed slice
[frozen]
start = "build/zmc_slice_eco3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "functional ECO: new gates at the nets where the change enters, dead gates swept, repair and area recovery by sizing and buffering"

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
