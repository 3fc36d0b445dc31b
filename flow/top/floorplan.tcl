# Top floorplan: outline, slice array, spine rows, ports and taps

source flow/common.tcl
source flow/top/config.tcl
read_slice_views

read_verilog $netlist
link_design $design
read_sdc $func_sdc

# slice size and pin edge
set db [ord::get_db]
set slice_cell [$db findMaster $slice_master]
set lef_dbu [[$db getTech] getLefUnits]
set slice_width [expr {[$slice_cell getWidth] / double($lef_dbu)}]
set slice_height [expr {[$slice_cell getHeight] / double($lef_dbu)}]

set pin_y {}
foreach mterm [$slice_cell getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $lef_dbu}]
        }
    }
}
set pins_on_top [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] > $slice_height / 2.0}]
foreach y $pin_y {
    if {($y > $slice_height / 2.0) != $pins_on_top} {
        error "$slice_master has signal pins on both its north and south halves"
    }
}

# Every slice turns its pin edge to the spine: the row whose pins would face
# away from it is mirrored about the x axis.
if {$pins_on_top} {
    set north_orient MX
    set south_orient R0
} else {
    set north_orient R0
    set south_orient MX
}

# outline
set slice_pitch [expr {$slice_pitch_grid * ceil(($slice_width + $channel_least) / $slice_pitch_grid - 1e-6)}]
set channel_width [expr {$slice_pitch - $slice_width}]
if {$channel_width > $channel_most} {
    error "channels of $channel_width um, over $channel_most um"
}
set array_width [expr {4 * $slice_width + 3 * $channel_width}]
set die_height [expr {2 * $margin_y + 2 * $slice_height + $spine_height}]
set site_width 0.054
set die_width [expr {$site_width * round($die_aspect * $die_height / $site_width)}]
set array_x [expr {$slice_pitch_grid * round(($die_width - $array_width) / 2.0 / $slice_pitch_grid)}]
if {$array_x < $margin_x_least || $die_width - $array_x - $array_width < $margin_x_least} {
    error "east and west margins under $margin_x_least um: the slices do not fit a $die_aspect:1 die"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
setup_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_y0 [expr {$margin_y + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set middle_x [expr {$array_x + 2 * $slice_width + 1.5 * $channel_width}]
puts [format "die %.3f x %.3f um, spine %.3f um from y %.3f to %.3f, channels %.3f um, array from x %.3f" \
          $die_width $die_height $spine_height $spine_y0 $spine_y1 $channel_width $array_x]

# Slices: 0 to 3 the north row and 4 to 7 the south row, west to east. The
# instance names are found from the netlist and sorted by their index.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} {
    regexp {(\d+)$} [$a getName] -> left
    regexp {(\d+)$} [$b getName] -> right
    expr {$left - $right}
}}} $slices]
if {[llength $slices] != 8} {
    error "expected 8 instances of $slice_master, found [llength $slices]"
}

foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [expr {$array_x + $column * $slice_pitch}]
    if {$index < 4} {
        set y $spine_y1
        set orient $north_orient
    } else {
        set y $margin_y
        set orient $south_orient
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Rows stay in the spine, the channels and the margins. tapcell cuts them
# around the slices and puts a tap at each end and every tap_distance.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# ports
proc ports_matching {args} {
    set names {}
    foreach term [$::block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    lsort -dictionary $names
}

set_io_pin_constraint -pin_names [ports_matching host_* axil_*] -region left:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names [ports_matching fbe_*] -region right:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names [ports_matching rdp_*] \
    -region top:[expr {$middle_x - $channel_width / 2.0}]-[expr {$middle_x + $channel_width / 2.0}]
set_io_pin_constraint -pin_names [ports_matching clk_axil rst_* scan_*] \
    -region bottom:[expr {$middle_x - $test_port_span / 2.0}]-[expr {$middle_x + $test_port_span / 2.0}]
foreach bus {host_cmd_data host_resp_data rdp_lkp_data rdp_res_data fbe_cpl_data fbe_fill_data
             fbe_flush_data axil_awaddr axil_wdata axil_wstrb axil_araddr axil_rdata scan_in scan_out} {
    set_io_pin_constraint -group -order -pin_names [ports_matching "$bus\\\[*"]
}

# The core clock enters in the middle of the south edge, below the middle
# channel that carries it up to the spine.
place_pin -pin_name clk_core -layer M5 -location [list $middle_x 0] -force_to_die_boundary
# Keep the north and south pins off the M5 straps that the power grid lays
# across those edges, since a pin under a strap of its own layer has no access
# point, and put them on M5 alone, on every track. On M7 they fell under the
# wide M7 straps (with a 598 um die the read path's pins met two of them), and
# keeping M7 pins off those straps leaves no stretch long enough for the 96
# pins of a bus in order. The east and west pins stay on M4 and M6 between
# the M6 straps as the placer finds them: a 288-pin bus must stay in order on
# one layer, which a gap between two M6 straps can't hold.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set exclusions {}
lassign [dict get $top_straps M5] width spacing pitch offset
for {set low [expr {$core_x0 + $offset - $width / 2.0}]} {$low < $die_width} {set low [expr {$low + $pitch}]} {
    set from [expr {max(0.0, $low - $strap_pin_clearance)}]
    set to [expr {min($die_width, $low + 2 * $width + $spacing + $strap_pin_clearance)}]
    foreach edge {bottom top} {
        lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge $from $to]
    }
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks {*}$exclusions

run_hook floorplan
save_stage 1_floorplan
