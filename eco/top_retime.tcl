# The top after a functional ECO of its slices: timed again with the slices'
# new views and repaired by sizing and buffering where they call for it, with
# the touched nets routed again

set eco_flow $::env(ECO_FLOW)
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
source $eco_flow/common.tcl
source $eco_flow/top/config.tcl
read_slice_views

read_db $start_db
setup_top
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
file mkdir $eco_dir/reports

set block [ord::get_db_block]
set report $eco_dir/reports/eco_timing.rpt
close [open $report w]

proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::kit_update/rcx_patterns.rules
    write_spef $::eco_dir/$name.spef
    foreach scene {slow fast} {
        read_spef -corner $scene $::eco_dir/$name.spef
    }
}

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

extract_and_read start
report_state "start layout, new slice views"
set start_cells [cell_state]

# Repair; the start cells keep their places
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[hook_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of every added, moved or resized cell are routed again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $start_cells [$inst getName]] && [dict get $start_cells [$inst getName]] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# Repair can also take the wires off a net whose cells it leaves as they
# were, so every signal net with two or more pins and no wire is routed too
set bare 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr bare
    }
}
puts "eco: $changed_cells cells added, moved or resized by repair, [dict size $touched] nets touched, $bare of them unwired by repair alone"
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
    detailed_route -top_routing_layer $top_routing_layer -output_drc $eco_dir/reports/drc.rpt
}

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
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report

proc worst_slack_of {scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format end -digits 1}
    set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    tcl::mathfunc::min {*}$slacks
}
set summary [open $eco_dir/reports/route_summary.txt w]
puts $summary "changed_cells $changed_cells"
puts $summary "rerouted_nets [dict size $touched]"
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
