# Slice floorplan and scan settings, read by every stage and by the floorplan check

set design zmc_slice
set build_dir build/zmc_slice
if {[info exists ::env(SLICE_NETLIST)] && $::env(SLICE_NETLIST) ne ""} {
    set netlist $::env(SLICE_NETLIST)
} else {
    set netlist $build_dir/synth/synth.v
}
set func_sdc constraints/zmc_slice_func.sdc
set shift_sdc constraints/zmc_slice_shift.sdc

# Core size in placement sites (0.054 um) and rows (0.27 um): 133.272 x
# 106.92 um. The first routed slice, on a core of 136.08 x 108.54 um, filled
# 57.2% of its rows. Macros, halos and gaps keep their area, so the smaller
# core takes its difference from the rows alone, and the routed slice fills
# 61.5%. Ten sites fewer took it to 62.5%, over the target. The margin
# between core and die keeps the row ends clear of the port pins.
set core_sites 2468
set core_rows 396
set core_margin 1.08

# Halo around every macro, and the gap that the outer macro of a side-by-side
# pair keeps for its pins, which face the back of the inner one.
set macro_halo 2.0
set pin_access_gap 4.0
# Supply vias onto a macro's bars keep this far (um, centre) from its pin edge.
set macro_pin_via_keepout 0.15

# Ports on the north edge, centred, on the vertical layer above the macros'
# pin layer. The 652 ports two M5 tracks apart take 62.6 um.
set port_edge top
set port_layer M5
set port_span 64.0
set port_buffer BUFx4_ASAP7_75t_R

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# utilization
set utilization_target 62.0
set place_density 0.70

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_skew_limit 25
set macro_clock_buffer BUFx12_ASAP7_75t_L

# Repair margins. Hold keeps 10 ps in hand because hold inside the slice
# reads a few ps worse in flat timing across the hierarchy than alone.
set setup_margin 0
set hold_margin 10

# routing
set signal_layers M2-M6
set top_routing_layer M6
set routing_adjustment 0.25
# Fill in every Vt, so that each gap takes the implant of its neighbours
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells [concat $fill_cells $tap_master]
