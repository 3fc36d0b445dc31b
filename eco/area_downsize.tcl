# Area recovery of the routed slice by smaller drives. A setup repair first
# brings every path to an aim. Then each cell whose outputs have setup slack
# to spare takes the smallest drive of its family that the kit allows, one
# cell at a time on incremental timing: the change stays only when the
# cell's outputs keep a margin, the worst setup and hold slack of the slice
# get no worse than after the repair, and no slew, capacitance or fanout
# limit is newly broken. The logic, the flops, the clock tree and the port
# buffers stay as they are; the nets of every changed cell are routed again.

set eco_flow $::env(ECO_FLOW)
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)
# Setup slack at a cell's outputs for it to be tried, and after the change
set spare_before [expr {[info exists ::env(SPARE_BEFORE_PS)] ? $::env(SPARE_BEFORE_PS) : 25.0}]
set spare_after [expr {[info exists ::env(SPARE_AFTER_PS)] ? $::env(SPARE_AFTER_PS) : 10.0}]
# Setup aim of the repair ahead of the recovery and after routing, in ps;
# routing a round's changes may take up to 3 ps of it
set setup_aim [expr {[info exists ::env(SETUP_AIM_PS)] ? $::env(SETUP_AIM_PS) : 10}]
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

set db [ord::get_db]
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
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $::report
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $::report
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

report_state "start"
note_area "start"
remove_fillers
set frozen_cells [cell_state]

# Drive families: the same function and Vt at each drive that the kit offers,
# less the cells that the kit update bans (among them the fractional drives
# of buffers and inverters)
set banned [dict create]
set banned_file [open $::env(KIT_UPDATE)/banned_cells.txt]
foreach line [split [read $banned_file] \n] {
    if {$line ne ""} {
        dict set banned [lindex [split $line \t] 0] 1
    }
}
close $banned_file

set family [dict create]
set area_of [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        dict set area_of $name [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[regexp {^(.*)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} {
            dict lappend family $base,$vt $name
        }
    }
}

proc pin_names {master} {
    lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

# Smaller masters of a cell's family with the same pins, smallest first
proc smaller_masters {name} {
    if {![regexp {^(.*)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} {
        return {}
    }
    set pins [pin_names [$::db findMaster $name]]
    set result {}
    foreach other [dict get $::family $base,$vt] {
        if {[dict exists $::banned $other] || [regexp {^(INV|BUF|HB)} $other] && [regexp {xp[0-9]} $other]} continue
        if {[dict get $::area_of $other] >= [dict get $::area_of $name]} continue
        if {[pin_names [$::db findMaster $other]] ne $pins} continue
        lappend result [list [dict get $::area_of $other] $other]
    }
    return [lmap entry [lsort -real -index 0 $result] {lindex $entry 1}]
}

# The fractional drives of logic gates, which the kit update keeps, may be used
set fractional {}
foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    if {[regexp {x(p[0-9]+)_ASAP7} $name] && ![regexp {^(INV|BUF|HB)} $name] && ![dict exists $banned $name]} {
        lappend fractional $lib_cell
    }
}
unset_dont_use $fractional

# Setup slack of the cell's outputs at the slow corner, the worst of them
proc cell_slack {inst} {
    set worst INF
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Useful skew, with USEFUL_SKEW_PS set: a register whose input is short of
# the setup aim, and whose own outputs have slack to give, takes up to that
# delay in buffers ahead of its clock pin, as long as its outputs keep the
# aim and every input of it, the scan input too, keeps the hold margin.
proc flop_slack {inst side direction} {
    set paths [find_timing_paths -$direction [get_cells [$inst getName]] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e6
    }
    get_property [lindex $paths 0] slack
}

set skew_buffers 0
set skewed_flops 0
if {[info exists ::env(USEFUL_SKEW_PS)] && $::env(USEFUL_SKEW_PS) ne ""} {
    set skew_limit $::env(USEFUL_SKEW_PS)
    global_route -start_incremental
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_aim -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
        # Registers on port paths keep their clock: sign-off holds them to
        # the mean arrival, and the slice's timing views carry them
        set cell [get_cells [$inst getName]]
        if {[llength [find_timing_paths -from [all_inputs] -to $cell -group_path_count 1]] > 0
            || [llength [find_timing_paths -from $cell -to [all_outputs] -group_path_count 1]] > 0} continue
        if {[lsearch -exact $ends $inst] < 0} {
            lappend ends $inst
        }
    }
    foreach inst $ends {
        set start_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        set inserted 0
        while {1} {
            set d_setup [flop_slack $inst max to]
            if {$d_setup >= $setup_aim} break
            set q_setup [flop_slack $inst max from]
            set d_hold [flop_slack $inst min to]
            if {$q_setup < $setup_aim + 10 || $d_hold < $hold_margin + 10} break
            set clock_pin [get_pins [$inst getName]/CLK]
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -load_pins $clock_pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name skew -net_name skew]
            incr inserted
            incr skew_buffers
            set delay [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $start_arrival}]
            if {$delay > $skew_limit || [flop_slack $inst max from] < $setup_aim || [flop_slack $inst min to] < $hold_margin} {
                # The last buffer took too much: the clock pin goes back to
                # the buffer's input and the buffer is deleted
                if {[catch {$buffer getName} buffer_name]} {
                    set buffer_name [get_full_name $buffer]
                }
                set buffer_inst [$block findInst $buffer_name]
                set in_net [[$buffer_inst findITerm A] getNet]
                set out_net [[$buffer_inst findITerm Y] getNet]
                set clock_iterm [$inst findITerm CLK]
                $clock_iterm disconnect
                $clock_iterm connect $in_net
                odb::dbInst_destroy $buffer_inst
                if {[llength [$out_net getITerms]] == 0} {
                    odb::dbNet_destroy $out_net
                }
                incr inserted -1
                incr skew_buffers -1
                break
            }
        }
        if {$inserted > 0} {
            incr skewed_flops
            puts [format "eco: %s clocked %.1f ps later by %d buffers, input setup %.1f ps" [$inst getName] \
                [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $start_arrival}] $inserted [flop_slack $inst max to]]
        }
    }
    note_area "$skew_buffers clock buffers of useful skew at $skewed_flops registers"
}

# Setup repair first: the paths of the patch and any other path short of
# the aim get their margin back before any cell gives slack away
if {$skew_buffers == 0} {
    global_route -start_incremental
}
repair_timing -setup -setup_margin $setup_aim {*}[hook_options repair_timing]
note_area "setup repaired to the aim of $setup_aim ps"

# Candidates: logic, inverters and buffers of synthesis and repair, and hold
# cells, with slack to spare; the largest gain first
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$master isSequential]} continue
    set cell [$master getName]
    set name [$inst getName]
    if {[regexp {^(TAPCELL|ICG|TIE)} $cell] || [regexp {^(input|output)[0-9]+$} $name]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    if {[string match clkbuf* $name] || [string match clkload* $name]} continue
    set options [smaller_masters $cell]
    if {[llength $options] == 0} continue
    set slack [cell_slack $inst]
    if {$slack eq "INF" || $slack < $spare_before} continue
    set gain [expr {[dict get $area_of $cell] - [dict get $area_of [lindex $options 0]]}]
    lappend candidates [list $gain $name $options]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# Floors in ps: the worst setup slack after that repair, and the worst hold
# slack or the hold margin, whichever is lower
proc worst_ps {side} {
    sta::format_time [sta::worst_slack_cmd $side] 3
}
set setup_floor [worst_ps max]
set hold_floor [expr {min([worst_ps min], $hold_margin)}]
set start_violations [limit_violations]
puts [format "eco: %d candidates; setup floor %.1f ps, hold floor %.1f ps, %d limit violations at the start" \
    [llength $candidates] $setup_floor $hold_floor $start_violations]

set resized 0
set tried 0
set clock_start [clock milliseconds]
foreach entry $candidates {
    lassign $entry gain name options
    set inst [$block findInst $name]
    set old_master [$inst getMaster]
    incr tried
    foreach option $options {
        $inst swapMaster [$db findMaster $option]
        set slack [cell_slack $inst]
        if {$slack ne "INF" && $slack >= $spare_after
            && [worst_ps max] >= $setup_floor
            && [worst_ps min] >= $hold_floor
            && [limit_violations] <= $start_violations} {
            incr resized
            break
        }
        $inst swapMaster $old_master
    }
    if {$tried % 500 == 0} {
        puts [format "eco: %d of %d tried, %d resized, %.0f s" $tried [llength $candidates] $resized \
            [expr {([clock milliseconds] - $clock_start) / 1000.0}]]
    }
}
note_area "$resized of $tried cells took a smaller drive"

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

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Nets of every changed cell lose their wires and are routed again: a smaller
# cell keeps its origin, so its pins move.
proc route_changed {reference} {
    set ::touched [dict create]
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
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
        dict set ::rerouted $name 1
    }
    global_route -end_incremental
    detailed_route -top_routing_layer $::top_routing_layer -output_drc $::eco_dir/reports/drc.rpt
    puts "eco: $changed_cells cells added, moved or resized, [dict size $::touched] nets touched, $removed wires removed"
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

# The repair's new cells are legalized around the others, which keep their
# places
set locked [lock_frozen]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set rerouted [dict create]
route_changed $frozen_cells
extract_and_read resized
report_state "resized and routed"
note_area "resized and routed"

# Repair on the extracted wires where routing took setup more than 3 ps
# below the aim or hold more than a ps below its margin. Each round aims
# setup 2 ps above the aim, since routing the round's own changes moves the
# slack of the paths near them by a few ps either way; hold aims at its
# margin, since 2 ps more there took 206 cells (9.4 um2) in one round.
for {set round 1} {$round <= 6} {incr round} {
    set setup [worst_slack_of slow max]
    set hold [worst_slack_of fast min]
    if {$setup >= $setup_aim - 3 && $hold >= $hold_margin - 1} {
        break
    }
    set round_cells [cell_state]
    global_route -start_incremental
    repair_timing -setup -setup_margin [expr {$setup_aim + 2}] {*}[hook_options repair_timing]
    repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]
    set locked [lock_frozen]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    route_changed $round_cells
    extract_and_read round_$round
    report_state "repair round $round"
    puts "eco: repair round $round, setup [worst_slack_of slow max] ps, hold [worst_slack_of fast min] ps"
}

set changed_cells 0
set added_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $frozen_cells [$inst getName]]} {
        incr added_cells
    }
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
puts $summary "resized_cells $resized"
puts $summary "cells_added $added_cells"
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
if {[worst_slack_of slow max] < 0 || [worst_slack_of fast min] < 0} {
    error "negative slack after the repair rounds"
}
