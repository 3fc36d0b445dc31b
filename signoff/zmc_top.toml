# Top level: spine logic and eight slices
include = ["signoff/zmc_top.limits.toml", "signoff/zmc_top_bumps.toml", "signoff/zmc_top_common.toml"]
design = "design.json"

# clk_axil is clk_core divided by two outside, with rising edges aligned
related_clocks = [["clk_core", "clk_axil"]]

[files]
synth = "build/zmc_top/synth/synth.v"
def = "build/zmc_top/flow/final.def"
gds = "build/zmc_top/flow/final.gds"

# The hardened slice, by the views of its own routed database
[[macro]]
name = "zmc_slice"
lef = "build/zmc_slice/abstract/zmc_slice.lef"
gds = "build/zmc_slice/6_final.gds"
lib = { slow = "build/zmc_slice/abstract/zmc_slice_slow.lib", typical = "build/zmc_slice/abstract/zmc_slice_typical.lib", fast = "build/zmc_slice/abstract/zmc_slice_fast.lib" }
report = "build/signoff/zmc_slice/report.json"
