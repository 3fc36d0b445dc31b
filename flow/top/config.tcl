# Top floorplan and scan settings, read by every stage of the top

set design zmc_top
set build_dir build/zmc_top
if {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""} {
    set netlist $::env(TOP_NETLIST)
} else {
    set netlist $build_dir/synth/synth.v
}
set func_sdc constraints/zmc_top_func.sdc

# The slice's abstract and timing views, written by the slice's own flow
set slice_master zmc_slice
if {[info exists ::env(SLICE_ABSTRACT)] && $::env(SLICE_ABSTRACT) ne ""} {
    set slice_views $::env(SLICE_ABSTRACT)
} else {
    set slice_views build/zmc_slice/abstract
}

# Slices stand in two rows of four with plain channels between them. The
# floorplan widens the channel from its least width until the slice pitch is a
# whole number of M5 tracks, so the slices' M5 pins land on the top's tracks
# in every column.
set channel_least 10.0
set channel_most 12.0
set slice_pitch_grid 0.048

# The spine's middle cut carries about 1,100 long wires on the horizontal
# layers M4 and M6 (48 and 64 nm pitch, 36.5 tracks per um together). At 45%
# of those tracks that needs 67 um; the spine is rounded up to whole 5.4 um
# steps of 20 rows.
set spine_cut 1100
set spine_track_share 0.45
set spine_tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set row_step 5.4
set spine_height [expr {$row_step * ceil($spine_cut / ($spine_track_share * $spine_tracks_per_um) / $row_step)}]

# Margins around the slice array hold rows, taps and the port pins. The
# north and south margins are fixed, and the die is made twice as wide as it
# is tall, which sets the east and west margins.
set margin_y 5.4
set margin_x_least 4.0
set core_margin 1.08
set die_aspect 2.0

# rows kept clear around the slices
set slice_halo 1.08

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# Ports. Host and AXI sit on the west end of the spine, the flash back end on
# its east end, the read path on the north edge above the middle channel, and
# clocks, resets and scan on the south edge below it.
set read_port_span 24.0
set test_port_span 10.0

# Scan: 16 core chains, each through spine flops and then the eight chains of
# a row's first slice, and one clk_axil chain after them
set scan_chains 16
set slice_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# placement
set place_density 0.55

# The slice's abstract, then its timing view at each corner. With a typical
# view alone, that view serves both corners and the constraints give it the
# memories' derate.
proc read_slice_views {} {
    read_lef $::slice_views/$::slice_master.lef
    if {[info exists ::views_only] && $::views_only} {
        return
    }
    set ::slice_typical_only 0
    foreach corner {slow fast} {
        set view $::slice_views/${::slice_master}_$corner.lib
        if {![file exists $view]} {
            set view $::slice_views/${::slice_master}_typical.lib
            set ::slice_typical_only 1
        }
        read_liberty -corner $corner $view
    }
}

# Settings that need a design, once it is read. The top routes signals up to
# M7, the only layer that crosses the slices.
proc setup_top {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    run_hook after_read
}
