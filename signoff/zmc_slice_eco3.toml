# Slice of release 1.2: area recovery on release 1.1's routed slice, judged
# under the updated kit
include = ["signoff/zmc_slice.limits.toml", "signoff/zmc_slice_common.toml"]
design = "designs/zmc_slice_eco2.json"

# Release 1.1's RTL and its netlist: the function is unchanged
[files]
synth = "build/zmc_slice_eco2/synth/synth.v"
def = "build/zmc_slice_eco3/6_final.def"
gds = "build/zmc_slice_eco3/6_final.gds"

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

# Only sizes and buffers change, so the logic is held to release 1.1's
# routed slice with its ports, pins and outline
[frozen]
start = "build/zmc_slice_eco2/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "area recovery: hold cells taken out and hold repaired again, smaller drives where slack is to spare"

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
