# Area recovery of the slice on its routed database: the hold cells come out,
# cells with slack to spare take smaller drives, hold is repaired again with
# the least cells, and the nets of every changed cell are routed again. The
# logic stays as it is: only sizes and buffers change.

set eco_flow $::env(ECO_FLOW)
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)
source $eco_flow/common.tcl
source $eco_flow/slice/config.tcl

read_db $start_db
setup_design
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
foreach scene {slow fast} {
    read_spef -corner $scene $start_spef
}
file mkdir $eco_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $eco_dir/reports/eco_timing.rpt
close [open $report w]

proc report_state {label} {
    set out [open $::report a]
    puts $out "== $label"
    close $out
    report_worst_slack -max -digits 1 >> $::report
    report_tns -max -digits 1 >> $::report
    report_worst_slack -min -digits 1 >> $::report
    report_tns -min -digits 1 >> $::report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::report
}

proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Cells and taps over rows, as the floorplan check counts them
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

proc cell_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
    }
    return $area
}

proc note_area {label} {
    set area [cell_area]
    puts [format "eco: %s, %.1f um2 of cells and taps, %.2f%% of rows, setup %s ps, hold %s ps" $label $area \
        [expr {100.0 * $area / $::row_area}] [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}

report_state "release 1.1 layout"
note_area "start"
remove_fillers
set frozen_cells [cell_state]
global_route -start_incremental

# Sizes and buffers only, port buffers kept
set_opt_config -keep_logic 1 -keep_port_buffers 1

# Fractional drives of logic gates: the kit update bans only those of
# inverters and buffers, which stay barred
set fractional {}
foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    if {[regexp {x(p[0-9]+)_ASAP7} $name] && ![regexp {^(INV|BUF|HB)} $name]} {
        lappend fractional $lib_cell
    }
}
unset_dont_use $fractional
puts "eco: [llength $fractional] fractional-drive logic cells allowed"

# The paths within 20 ps of the clock keep their cells: among them is the
# flat timing's worst path, which runs inside a slice
set protect_slack 20
set protected [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $protect_slack -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$inst ne "NULL"} {
            dict set protected [$inst getName] $inst
        }
    }
}
foreach inst [dict values $protected] {
    $inst setDoNotTouch 1
}
puts "eco: [dict size $protected] cells on paths within $protect_slack ps of the clock kept"

# Hold cells out. Their nets are noted first, since the survivor of each
# pair has to be routed again.
set touched [dict create]
set hold_cells [get_cells -quiet hold*]
set hold_nets {}
foreach cell $hold_cells {
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend hold_nets [get_full_name $net]
        }
    }
}
set cells_before [llength [$block getInsts]]
remove_buffers $hold_cells
set hold_removed [expr {$cells_before - [llength [$block getInsts]]}]
foreach name [lsort -unique $hold_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
puts "eco: $hold_removed of [llength $hold_cells] hold cells removed, the others on kept paths, [dict size $touched] nets left to route again"
note_area "hold cells removed"

# Smaller drives where slack is to spare; the repair keeps 10 ps in hand on
# the extracted wires of release 1.1, which the resized cells keep
repair_timing -recover_power 100 -setup_margin 10
note_area "drives recovered"
foreach inst [dict values $protected] {
    $inst setDoNotTouch 0
}

# Hold again, on the ends that miss the margin alone
repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]
note_area "hold repaired"

proc lock_frozen {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc place_new {} {
    set locked [lock_frozen]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new

# Nets of every added or resized cell lose their wires and are routed again.
# A smaller cell keeps its origin, so its pins move and its nets need new
# pin access.
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc route_changed {reference} {
    set changed_cells 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $reference [$inst getName]] && [dict get $reference [$inst getName]] eq $now} continue
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                touch $net
            }
        }
    }
    set removed 0
    foreach {name net} $::touched {
        if {[catch {$net getWire} wire]} {
            dict unset ::touched $name
            continue
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
        dict set ::rerouted $name 1
    }
    global_route -end_incremental
    detailed_route -top_routing_layer $::top_routing_layer -output_drc $::eco_dir/reports/drc.rpt
    puts "eco: $changed_cells cells added, moved or resized, [dict size $::touched] nets touched, $removed wires removed"
    set ::touched [dict create]
    return $changed_cells
}

proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::kit_update/rcx_patterns.rules
    write_spef $::eco_dir/$name.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $::eco_dir/$name.spef
    }
}

proc worst_slack_of {scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format end -digits 1}
    set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    if {[llength $slacks] == 0} {
        error "no slack at the $scene corner ($side)"
    }
    tcl::mathfunc::min {*}$slacks
}

set rerouted [dict create]
route_changed $frozen_cells
extract_and_read recovered
report_state "recovered and routed"
note_area "recovered and routed"

# Repair on the extracted wires, as in the functional ECO: 5 ps above zero
# for setup, and hold back to its margin, each round judged on the wires that
# routing gives it. Routing took 5 ps of the hold margin on the first pass,
# and the flat timing then read 3 ps of hold into a memory.
set eco_setup_margin 5
for {set round 1} {$round <= 4} {incr round} {
    set setup [worst_slack_of slow max]
    set hold [worst_slack_of fast min]
    if {$setup >= $eco_setup_margin - 1 && $hold >= $hold_margin - 1} {
        break
    }
    set round_cells [cell_state]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin {*}[hook_options repair_timing]
    repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]
    place_new
    route_changed $round_cells
    extract_and_read round_$round
    report_state "repair round $round"
    puts "eco: repair round $round, setup [worst_slack_of slow max] ps, hold [worst_slack_of fast min] ps"
}

set changed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $frozen_cells [$inst getName]] || [dict get $frozen_cells [$inst getName]] ne $now} {
        incr changed_cells
    }
}
set removed_cells [llength [lmap name [dict keys $frozen_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]

filler_placement $fill_cells
global_connect
check_placement -verbose

# Nets with two or more pins and no wire, and the router's violations
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set drc_count 0
if {[file exists $eco_dir/reports/drc.rpt]} {
    set drc_file [open $eco_dir/reports/drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
}

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $physical_cells $eco_dir/6_final.v

extract_and_read 6_final
report_state "final"
note_area "final"
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report

set final_area [cell_area]
set summary [open $eco_dir/reports/route_summary.txt w]
puts $summary "hold_cells_removed $hold_removed"
puts $summary "cells_removed $removed_cells"
puts $summary "changed_cells $changed_cells"
puts $summary "rerouted_nets [dict size $rerouted]"
puts $summary [format "cell_area_um2 %.1f" $final_area]
puts $summary [format "utilization %.2f" [expr {100.0 * $final_area / $row_area}]]
puts $summary "unrouted [llength $unrouted]"
puts $summary "drc $drc_count"
foreach scene {slow fast} {
    puts $summary "setup_$scene [worst_slack_of $scene max]"
    puts $summary "hold_$scene [worst_slack_of $scene min]"
}
close $summary

if {[llength $unrouted] > 0 || $drc_count > 0} {
    error "[llength $unrouted] nets not routed, $drc_count routing violations"
}
