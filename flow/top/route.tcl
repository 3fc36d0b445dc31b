# Top routing: global route and repair, detailed route, fill, final views

source flow/common.tcl
source flow/top/config.tcl
read_slice_views

read_db $build_dir/5_cts.odb
setup_top
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
file mkdir $build_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global route. It stops with an error on any overflow.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt
run_hook global_route

# Use of the spine's middle cut: nets whose guides cross the die's middle
# line between the slice rows, on each layer, against the tracks there
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set south_tops {}
set north_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
        lappend south_tops [$box yMax]
    } else {
        lappend north_bottoms [$box yMin]
    }
}
set spine_y0 [tcl::mathfunc::max {*}$south_tops]
set spine_y1 [tcl::mathfunc::min {*}$north_bottoms]
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set layers {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $middle && [$box xMax] > $middle && [$box yMax] > $spine_y0 && [$box yMin] < $spine_y1} {
            dict set layers [[$guide getLayer] getName] 1
        }
    }
    foreach layer [dict keys $layers] {
        dict incr crossing $layer
    }
}
set cut_file [open $build_dir/reports/spine_cut_route.txt w]
puts $cut_file [format "global routes across x = %.3f um between y %.3f and %.3f um" \
                    [expr {$middle / double($dbu)}] [expr {$spine_y0 / double($dbu)}] [expr {$spine_y1 / double($dbu)}]]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    if {[$layer getRoutingLevel] > [$block getMaxRoutingLayer]} continue
    set name [$layer getName]
    set tracks [expr {($spine_y1 - $spine_y0) / [$layer getPitch]}]
    set used [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
    puts $cut_file [format "%-4s %5d nets of %5d tracks (%.0f%%)" $name $used $tracks [expr {100.0 * $used / $tracks}]]
}
close $cut_file

# Setup and hold on the global routes, then the moved cells routed again
estimate_parasitics -global_routing
set report $build_dir/reports/global_route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[hook_options repair_timing]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
puts "routing: hold repair on the global routes added $hold_buffers cells"

# antennas
set antenna_violations [check_antennas -report_file $build_dir/reports/antenna_global_route.rpt]
puts "antennas: $antenna_violations nets over the rules after global route"

# detailed route
detailed_route -output_drc $build_dir/reports/drc.rpt -top_routing_layer $top_routing_layer \
    {*}[hook_options detailed_route]
run_hook detailed_route
set antenna_violations [check_antennas -report_file $build_dir/reports/antenna.rpt]
set drc_count 0
if {[file exists $build_dir/reports/drc.rpt]} {
    set drc_file [open $build_dir/reports/drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
}
puts "routing: $drc_count violations, $antenna_violations antenna violations"

# Fill every gap in the rows. Fill goes in after routing, so it has no
# wires to meet, and its supply pins join the rails.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "routing: [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# extracted timing, each corner reading the parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/6_final.spef
}

set report $build_dir/reports/final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 1 >> $report
}
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_clock_arrivals clk_core {slow fast} $build_dir/reports/final_clock_core.rpt
report_clock_arrivals clk_axil {slow fast} $build_dir/reports/final_clock_axil.rpt
file delete $build_dir/reports/final_slice_clock.rpt
report_slice_clocks $build_dir/reports/final_slice_clock.rpt
run_hook final_report

# Figures that the flow's own check holds the routed top to
set summary [open $build_dir/reports/route_summary.txt w]
puts $summary "unrouted [llength $unrouted]"
puts $summary "drc $drc_count"
puts $summary "antenna $antenna_violations"
foreach scene {slow fast} {
    puts $summary "setup_$scene [worst_slack_of $scene max]"
    puts $summary "hold_$scene [worst_slack_of $scene min]"
}
close $summary

if {[llength $unrouted] > 0 || $drc_count > 0} {
    error "[llength $unrouted] nets not routed, $drc_count routing violations"
}
