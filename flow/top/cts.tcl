# Top clock tree: trunk to the spine centre, spine tree, slice branch, clk_axil matched, repair

source flow/common.tcl
source flow/top/config.tcl
read_slice_views

read_db $build_dir/4_place.odb
read_sdc $func_sdc
setup_top
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $build_dir/reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc box_centre {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# slices, the spine centre line and the middle channel
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
set die_middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south_tops {}
set north_bottoms {}
set column_edges {}
foreach slice $slices {
    set box [$slice getBBox]
    if {[$box yMin] < $die_middle_y} {
        lappend south_tops [$box yMax]
    } else {
        lappend north_bottoms [$box yMin]
    }
    dict set column_edges [$box xMin] [$box xMax]
}
set spine_y [microns [expr {([tcl::mathfunc::max {*}$south_tops] + [tcl::mathfunc::min {*}$north_bottoms]) / 2}]]
set column_starts [lsort -integer [dict keys $column_edges]]
set middle_x [microns [expr {([dict get $column_edges [lindex $column_starts 1]] + [lindex $column_starts 2]) / 2}]]
puts [format "clock tree: spine centre line at y %.3f um, middle channel at x %.3f um" $spine_y $middle_x]

# The slices' clock pins leave the net while the tree is built: they get a
# branch of their own below.
set slice_clock_pins {}
foreach slice $slices {
    set iterm [$slice findITerm clk_core]
    lappend slice_clock_pins $iterm
    $iterm disconnect
}

# Trunk: from the port up the middle channel to the spine centre, with a
# repeater every trunk_step at most. The tree builder keeps cells and nets
# under dont_touch, and builds the spine tree below the last repeater.
set port_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
lassign [box_centre $port_box] port_x port_y
set trunk_start [expr {[microns [[$block getCoreArea] yMin]] + 1.0}]
set steps [expr {int(ceil(($spine_y - $trunk_start) / $trunk_step))}]
set trunk {}
set net [$block findNet clk_core]
for {set step 0} {$step <= $steps} {incr step} {
    set y [expr {$trunk_start + $step * ($spine_y - $trunk_start) / $steps}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] -location [list $middle_x $y] \
                    -buffer_name clk_trunk_$step -net_name clk_trunk_${step}_net]
    lappend trunk $buffer
    set net [output_net $buffer]
}
detailed_placement
set trunk_nets [list [$block findNet clk_core]]
foreach buffer [lrange $trunk 0 end-1] {
    lappend trunk_nets [output_net $buffer]
}
foreach buffer $trunk {
    $buffer setPlacementStatus LOCKED
    set_dont_touch [get_cells [$buffer getName]]
}
foreach trunk_net $trunk_nets {
    set_dont_touch [get_nets [$trunk_net getName]]
}
set centre_net [lindex $trunk_nets end]
puts "clock tree: trunk of [llength $trunk] repeaters from the port at [format {%.1f %.1f} $port_x $port_y]"

# spine tree below the trunk, and the clk_axil tree from its port
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[hook_options clock_tree_synthesis]

foreach trunk_net $trunk_nets {
    unset_dont_touch [get_nets [$trunk_net getName]]
}
foreach buffer $trunk {
    unset_dont_touch [get_cells [$buffer getName]]
}

# Slice branch. It leaves the trunk beside the last repeater and runs east and
# west along the spine centre line, with a repeater every trunk_step at most,
# to one driver for each column, which drives the clock pins of the slices
# above and below it.
proc add_buffer {name master input_net x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::branch_cells $inst
    return $inst
}

# Repeaters along the centre line from x_from to x_to, the last one of the
# given master; returns the last
proc branch_leg {name input_net x_from x_to last_master} {
    set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $::trunk_step)))}]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x_from + $step * ($x_to - $x_from) / $count}]
        set master [expr {$step == $count ? $last_master : $::trunk_buffer}]
        set inst [add_buffer ${name}_$step $master $input_net $x $::spine_y]
        set input_net [output_net $inst]
    }
    return $inst
}

set columns {}
foreach iterm $slice_clock_pins {
    lassign [box_centre [$iterm getBBox]] x y
    dict lappend columns [format %.3f $x] $iterm
}
set branch_cells {}
set branch_root [add_buffer clk_slices $trunk_buffer $centre_net $middle_x $spine_y]
set column_drivers {}
foreach side {west east} {
    set side_columns [lmap x [dict keys $columns] {
        if {($x < $middle_x) != ($side eq "west")} continue
        set x
    }]
    set side_x [expr {([tcl::mathfunc::min {*}$side_columns] + [tcl::mathfunc::max {*}$side_columns]) / 2.0}]
    set side_buffer [branch_leg clk_slices_$side [output_net $branch_root] $middle_x $side_x $trunk_buffer]
    foreach x $side_columns {
        set driver [branch_leg clk_slices_[expr {int($x)}] [output_net $side_buffer] $side_x $x $slice_branch_buffer]
        foreach iterm [dict get $columns $x] {
            $iterm connect [output_net $driver]
        }
        dict set column_drivers $x $driver
    }
}
detailed_placement
estimate_parasitics -placement

# Targets: each slice clock pin leads the spine registers' mean arrival by the
# slice's insertion delay at the same corner, read at the pins' mean slew.
# Padding the trunk end moves every spine register with it, so the mean is
# followed at the trunk end's output rather than measured again.
set scenes {slow fast}
set spine_registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend spine_registers $pin
    }
}
set slice_pins [lmap iterm $slice_clock_pins {get_pins [[$iterm getInst] getName]/clk_core}]
set trunk_end [get_pins [[lindex $trunk end] getName]/Y]
foreach scene $scenes {
    set view $slice_views/${slice_master}_$scene.lib
    if {![file exists $view]} {
        set view $slice_views/${slice_master}_typical.lib
    }
    set slew [expr {[tcl::mathop::+ {*}[lmap pin $slice_pins {get_property $pin slew_max}]] / [llength $slice_pins]}]
    dict set slice_delay $scene [insertion_delay $view clk_core $slew]
    dict set spine_mean $scene [mean_arrival $spine_registers clk_core $scene]
    dict set trunk_end_arrival $scene [clock_arrival $trunk_end clk_core $scene]
}

proc target {scene} {
    set shift [expr {[clock_arrival $::trunk_end clk_core $scene] - [dict get $::trunk_end_arrival $scene]}]
    expr {[dict get $::spine_mean $scene] + $shift - [dict get $::slice_delay $scene]}
}

# Lateness of a column's pins against their target, over pins and corners
proc column_error {x} {
    set sum 0.0
    set count 0
    foreach iterm [dict get $::columns $x] {
        set pin [get_pins [[$iterm getInst] getName]/clk_core]
        foreach scene $::scenes {
            set sum [expr {$sum + [clock_arrival $pin clk_core $scene] - [target $scene]}]
            incr count
        }
    }
    expr {$sum / $count}
}

proc latest_column_error {} {
    tcl::mathfunc::max {*}[lmap x [dict keys $::columns] {column_error $x}]
}

# A delay buffer before the input of the given cell; returns how far it moved
# the error
proc add_delay {inst name error_command} {
    set before [{*}$error_command]
    lassign [box_centre [$inst getBBox]] x y
    lappend ::branch_delays [insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins [$inst getName]/A] \
                                 -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    expr {[{*}$error_command] - $before}
}

# Whichever side is early is padded: the trunk end while the latest column is
# late, or else the slice branch while even that column is early. Each column
# that is still early then gets its own padding.
set branch_delays {}
set trunk_delays 0
set step 0.0
while {[latest_column_error] > $step / 2.0 && $trunk_delays < $delay_buffers_most} {
    set step [expr {-[add_delay [lindex $trunk end] clk_trunk_delay latest_column_error]}]
    incr trunk_delays
}
while {[latest_column_error] < -$step / 2.0 && [llength $branch_delays] - $trunk_delays < $delay_buffers_most} {
    set step [add_delay $branch_root clk_slices_delay latest_column_error]
}
dict for {x driver} $column_drivers {
    set count 0
    while {[column_error $x] < -$step / 2.0 && $count < $delay_buffers_most} {
        add_delay $driver clk_slices_[expr {int($x)}]_delay [list column_error $x]
        incr count
    }
}
detailed_placement
estimate_parasitics -placement
foreach inst [concat $trunk $branch_cells $branch_delays] {
    set_dont_touch [get_cells [$inst getName]]
}

# The branch as built, against its targets
set report [open $build_dir/reports/cts_slice_clock.rpt w]
puts $report "$trunk_delays delay buffers at the trunk end, [expr {[llength $branch_delays] - $trunk_delays}] in the slice branch"
close $report
report_slice_clocks $build_dir/reports/cts_slice_clock.rpt

# clk_axil: the register block's tree is padded at its root until it meets
# clk_core at the registers that the crossing paths join, within half a step.
proc clock_pins {pin} {
    get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"
}

proc crossing_pins {} {
    set pins {}
    foreach {from to} {clk_axil clk_core clk_core clk_axil} {
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                         -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            foreach {clock pin} [list $from [get_property $end startpoint] $to [get_property $end endpoint]] {
                foreach clock_pin [clock_pins $pin] {
                    dict set pins $clock [get_full_name $clock_pin] $clock_pin
                }
            }
        }
    }
    return $pins
}

proc clock_gap {} {
    set pins [crossing_pins]
    set gap 0.0
    foreach scene $::scenes {
        set core [mean_arrival [dict values [dict get $pins clk_core]] clk_core $scene]
        set axil [mean_arrival [dict values [dict get $pins clk_axil]] clk_axil $scene]
        dict set ::crossing_gap $scene [expr {$core - $axil}]
        set gap [expr {$gap + ($core - $axil) / [llength $::scenes]}]
    }
    return $gap
}

set axil_delays {}
set axil_port_box [lindex [[lindex [[$block findBTerm clk_axil] getBPins] 0] getBoxes] 0]
lassign [box_centre $axil_port_box] axil_x axil_y
set axil_y [expr {[microns [[$block getCoreArea] yMin]] + 1.0}]
set gap [clock_gap]
set axil_step 0.0
while {[llength $axil_delays] < $delay_buffers_most} {
    if {[llength $axil_delays] > 0 && $gap < $axil_step / 2.0} {
        break
    }
    if {[llength $axil_delays] == 0 && $gap <= 0} {
        break
    }
    set buffer [insert_buffer -buffer_cell $delay_buffer -net clk_axil -location [list $axil_x $axil_y] \
                    -buffer_name clk_axil_delay -net_name clk_axil_delay_net]
    lappend axil_delays $buffer
    estimate_parasitics -placement
    set before $gap
    set gap [clock_gap]
    set axil_step [expr {$before - $gap}]
}
detailed_placement
foreach buffer $axil_delays {
    set_dont_touch [get_cells [$buffer getName]]
}
estimate_parasitics -placement
set gap [clock_gap]
set report [open $build_dir/reports/cts_slice_clock.rpt a]
puts $report "[llength $axil_delays] delay buffers at the clk_axil root"
dict for {scene value} $crossing_gap {
    puts $report [format "  %s: clk_axil %+.1f ps from clk_core at the crossing registers" $scene [expr {-$value}]]
}
close $report

# Port budgets count from the registers' mean arrival once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc

# Scan shift is timed by its own mode at sign-off, on the same tree. Leaving
# the scan enable free here lets hold repair see the chains' paths too.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

proc report_cts_timing {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    foreach scene {slow fast} {
        report_clock_skew -scenes $scene -digits 1 >> $file
    }
    report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $file
    report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $file
}
report_cts_timing $build_dir/reports/cts_timing_unrepaired.rpt

# setup, then hold with a margin; the cells that hold repair adds are counted
repair_timing -setup -setup_margin $setup_margin {*}[hook_options repair_timing]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "clock tree: hold repair added $hold_buffers cells"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_cts_timing $build_dir/reports/cts_timing.rpt
set file [open $build_dir/reports/cts_timing.rpt a]
puts $file "hold repair added $hold_buffers cells"
close $file
report_clock_arrivals clk_core {slow fast} $build_dir/reports/cts_clock_core.rpt
report_clock_arrivals clk_axil {slow fast} $build_dir/reports/cts_clock_axil.rpt
run_hook cts_report

save_stage 5_cts
