# Slice, the hardened partition placed eight times
include = ["signoff/zmc_slice.limits.toml", "signoff/zmc_slice_common.toml"]
design = "designs/zmc_slice.json"

[files]
synth = "build/zmc_slice/synth/synth.v"
def = "build/zmc_slice/6_final.def"
gds = "build/zmc_slice/6_final.gds"
