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

# Supply straps of the top's grid below M8: layer, width, spacing, pitch and
# offset in um, a VSS and VDD strap a pitch, from the core's lower left
# corner to the first strap's centre. The power grid draws them, and the
# floorplan keeps the north and south port pins off the M5 straps.
set top_straps {
    M5 {0.12 0.072 10.8 0.3}
    M6 {0.288 0.096 10.8 0.513}
    M7 {0.544 0.64 5.4 2.0}
}
# room kept between a strap and a port pin's centre
set strap_pin_clearance 0.1

# rows kept clear around the slices
set slice_halo 1.08

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# Ports. Host and AXI sit on the west end of the spine, the flash back end on
# its east end, the read path on the north edge above the middle channel, and
# clocks, resets and scan on the south edge below it. Both groups keep within
# the channel's width.
set test_port_span 10.0

# Scan: 16 core chains, each through one chain of each slice in a row and
# then through spine flops, and one clk_axil chain after them
set scan_chains 16
set slice_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# placement
set place_density 0.55

# Clock tree. The trunk carries clk_core from its port up the middle channel
# to the spine centre in steps of at most trunk_step. Clock wires are priced
# as M5, which carries the trunk.
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 50.0
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_skew_limit 25

# The slice branch ends in one driver for each column's two clock pins on the
# spine centre line. The trunk end or the branch is padded in steps of
# delay_buffer until each pin leads the spine registers by the slice's own
# insertion delay, within half a step.
set slice_branch_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_buffers_most 16

# repair margins
set setup_margin 10
set hold_margin 10

# Routing. Signals run on M2 to M7 and reach the cells' pins on M1. M7 alone
# crosses the slices, and M8 and M9 carry the power mesh.
set signal_layers M2-M7
set top_routing_layer M7
set routing_adjustment 0.25

# Fill in every Vt, so that each gap takes the implant of its neighbours
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells [concat $fill_cells $tap_master]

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
    set_routing_layers -signal $::signal_layers -clock M4-M7
    run_hook after_read
}

# Arrival of a clock edge at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---"} {
        error "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins clock scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $clock $scene]}]
    }
    expr {$sum / [llength $pins]}
}

# The slice's insertion delay at a corner: midway between the earliest and
# the latest register, as its timing view gives them for a rising edge of
# the given slew at its clock pin
proc insertion_delay {view pin slew} {
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$view has no pin $pin"
    }
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "$view has no $kind on $pin"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "$view has no template $template"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        set last [expr {[llength $slews] - 2}]
        for {set i 0} {$i < $last && $slew > [lindex $slews $i+1]} {incr i} {}
        lassign [lrange $slews $i $i+1] s0 s1
        lassign [lrange $delays $i $i+1] d0 d1
        lappend times [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Each slice clock pin against the spine registers' mean arrival, less the
# slice's insertion delay at the same corner
proc report_slice_clocks {file} {
    set spine_registers {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend spine_registers $pin
        }
    }
    set slice_pins [get_pins [lmap cell [get_cells -filter "ref_name == $::slice_master" *] {format %s/clk_core [get_full_name $cell]}]]
    set out [open $file a]
    foreach scene {slow fast} {
        set view $::slice_views/${::slice_master}_$scene.lib
        if {![file exists $view]} {
            set view $::slice_views/${::slice_master}_typical.lib
        }
        set slew [expr {[tcl::mathop::+ {*}[lmap pin $slice_pins {get_property $pin slew_max}]] / [llength $slice_pins]}]
        set delay [insertion_delay $view clk_core $slew]
        set mean [mean_arrival $spine_registers clk_core $scene]
        puts $out [format "%s: spine registers' mean arrival %.1f ps, slice insertion delay %.1f ps at %.1f ps slew, pin target %.1f ps" \
                       $scene $mean $delay $slew [expr {$mean - $delay}]]
        foreach pin [lsort -dictionary -index 0 [lmap pin $slice_pins {list [get_full_name $pin] $pin}]] {
            lassign $pin name pin
            set arrival [clock_arrival $pin clk_core $scene]
            puts $out [format "  %-18s %6.1f ps, %+5.1f ps from the target" $name $arrival [expr {$arrival - ($mean - $delay)}]]
        }
    }
    close $out
}
