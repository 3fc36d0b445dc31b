# Slice floorplan: outline, macros, ports and taps

source flow/common.tcl
source flow/slice/config.tcl

read_verilog $netlist
link_design $design
read_sdc $func_sdc

# outline
initialize_floorplan -site asap7sc7p5t -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
setup_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

proc macros_of {master {name_pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [expr {[$cell getWidth] / double($::dbu)}] [expr {[$cell getHeight] / double($::dbu)}]
}

# Site grid in x from the core's corner. place_macro puts y on the M4 tracks,
# where the macros' pins lie.
proc place_on_grid {inst x y orientation} {
    set site 0.054
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $site) * $site}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set window_rams [macros_of fakeram_256x128 *window*]
set data_rams [lmap inst [macros_of fakeram_256x128] {
    if {$inst in $window_rams} continue
    set inst
}]
set tag_rams [macros_of fakeram7_64x28]
set zone_rfs [macros_of fakeregfile_128x64]
if {[llength $window_rams] ni {1 2} || [llength $data_rams] != 2 || [llength $tag_rams] != 4 || [llength $zone_rfs] != 2} {
    error "expected 1 or 2 window, 2 data, 4 tag and 2 zone-state macros"
}
lassign [master_size fakeram_256x128] ram_width ram_height
lassign [master_size fakeram7_64x28] tag_width tag_height
lassign [master_size fakeregfile_128x64] rf_width rf_height

# Every macro has its pins on its left edge (R0). Pairs stand against the side
# and south edges with both pin edges turned toward the middle of the slice,
# so the inner macro faces logic and the outer one faces a pin-access gap.

# window pair, west side, mirrored to face east
set x $core_x0
foreach inst [lreverse $window_rams] {
    place_on_grid $inst $x $core_y0 MY
    set x [expr {$x + $ram_width + $pin_access_gap}]
}

# data pair, east side, facing west
set x [expr {$core_x1 - $ram_width}]
foreach inst [lreverse $data_rams] {
    place_on_grid $inst $x $core_y0 R0
    set x [expr {$x - $ram_width - $pin_access_gap}]
}

# Tag macros in two columns of two above the data pair, next to the data
# macros' address pins, which sit at the north end of their pin edge. The
# outer column faces the back of the inner one across a pin-access gap. The
# two macros of a column keep a halo between them, because the lowest pin of
# the upper one lies 48 nm above its edge and the router can't space a wire
# to it from the lower one's obstruction.
set tag_y0 [expr {$core_y0 + $ram_height + $macro_halo}]
foreach inst $tag_rams index {0 1 2 3} {
    set column [expr {$index / 2}]
    set x [expr {$core_x1 - ($column + 1) * $tag_width - $column * $pin_access_gap}]
    set y [expr {$tag_y0 + ($index % 2) * ($tag_height + $macro_halo)}]
    place_on_grid $inst $x $y R0
}

# Zone-state register files back to back in the middle, one facing west to
# the window side and one facing east to the map cache, level with the top of
# the large macros so that the issue logic above reaches both.
# The pair's centre keeps the phase against the 2.7 um M5 strap pitch that it
# had on the first core, nearest the core's middle. Moved 1.1 um off it, the
# router left 630 violations on M4 at their pins.
set strap_pitch 2.7
set middle [expr {$core_x0 + 0.54 + $strap_pitch * round(($core_width / 2.0 - 0.54) / $strap_pitch)}]
set y [expr {$core_y0 + $ram_height - $rf_height}]
place_on_grid [lindex $zone_rfs 0] [expr {$middle - $rf_width}] $y R0
set back [expr {[[[lindex $zone_rfs 0] getBBox] xMax] / double($dbu)}]
place_macro -macro_name [[lindex $zone_rfs 1] getName] -location [list $back $y] -orientation MY

foreach inst [concat $window_rams $data_rams $tag_rams $zone_rfs] {
    $inst setPlacementStatus FIRM
}

# ports
set port_start [expr {$core_x0 + ($core_width - $port_span) / 2.0}]
set port_end [expr {$port_start + $port_span}]
set_io_pin_constraint -pin_names [lmap term [$block getBTerms] {$term getName}] \
    -region $port_edge:$port_start-$port_end
foreach group {cmd_data cpl_data lkp_data fill_data aresp_data lres_data flush_data
               cfg_zone_cap cfg_flush_high cfg_flush_low scan_in scan_out} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary \
        [lmap term [$block getBTerms] {
            if {![string match "$group\\\[*" [$term getName]]} continue
            $term getName
        }]]
}
place_pins -hor_layers M4 -ver_layers $port_layer -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook floorplan
save_stage 1_floorplan
