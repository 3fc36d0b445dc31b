# Kit-update ECO of one level on its frozen routed database: banned cells
# swapped for their allowed twins, timing repaired by sizing and buffering,
# touched nets routed again, fill, extraction under the updated rules

set level $::env(ECO_LEVEL)
set eco_flow $::env(ECO_FLOW)
set eco_dir $::env(ECO_DIR)
source $eco_flow/common.tcl
source $eco_flow/[string map {zmc_ {}} $level]/config.tcl
if {$level eq "zmc_top"} {
    read_slice_views
}

read_db $build_dir/6_final.odb
if {$level eq "zmc_top"} {
    setup_top
} else {
    setup_design
}
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
file mkdir $eco_dir/reports

set db [ord::get_db]
set block [ord::get_db_block]
set report $eco_dir/reports/eco_timing.rpt
set report_file [open $report w]
close $report_file

# Parasitics of the routed wires under the updated extraction rules, one
# read for each corner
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

extract_and_read frozen
report_state "frozen layout, updated kit"
set frozen_cells [cell_state]

# Banned cells and their twins. A sequential cell or clock gate takes its
# LVT twin, the nearest in speed and of the same footprint. A fractional-drive
# inverter takes INVx1 and a fractional-drive hold buffer BUFx2, in its own Vt.
set banned [dict create]
set banned_file [open $kit_update/banned_cells.txt]
foreach line [split [read $banned_file] \n] {
    if {$line ne ""} {
        dict set banned [lindex [split $line \t] 0] 1
    }
}
close $banned_file

proc twin_of {name} {
    if {[regexp {^(INV)xp(33|67)_ASAP7_75t_(R|L|SL)$} $name -> - - vt]} {
        return INVx1_ASAP7_75t_$vt
    }
    if {[regexp {^HB[1-4]xp67_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        return BUFx2_ASAP7_75t_$vt
    }
    if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
        return ${base}_ASAP7_75t_L
    }
    error "no twin for banned cell $name"
}

set swaps [open $eco_dir/reports/eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $banned $name]} continue
    set twin [twin_of $name]
    set master [$db findMaster $twin]
    if {$master eq "NULL" || [dict exists $banned $twin]} {
        error "twin $twin of $name is missing or banned"
    }
    if {![$inst swapMaster $master]} {
        error "[$inst getName]: $name could not be swapped for $twin"
    }
    puts $swaps "[$inst getName] $name $twin"
    incr swapped
}
close $swaps
puts "eco: $swapped banned cells swapped"
report_state "after $swapped swaps"

# Repair on the extracted parasitics. The incremental global route follows
# every net that repair touches, so that only those are routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[hook_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]

# New and resized cells are legalized. The others are locked, so that they
# keep their places.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $frozen_cells [$inst getName]] master
        if {$master eq [[$inst getMaster] getName] || [dict exists $banned $master]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of every added, moved or resized cell lose their wires and are routed
# again. A swap for a twin of the same footprint keeps them.
set touched [dict create]
set repaired_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] isFiller]} continue
    if {[dict exists $frozen_cells $name]} {
        set before [dict get $frozen_cells $name]
        set master [lindex $before 0]
        set same_master [expr {$master eq [lindex $now 0] ||
                               ([dict exists $banned $master] && [twin_of $master] eq [lindex $now 0])}]
        if {$same_master && [lrange $before 1 end] eq [lrange $now 1 end]} {
            continue
        }
    }
    incr repaired_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: $repaired_cells cells added, moved or resized by repair, [dict size $touched] nets touched"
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

# Gating checks at the clock gates' enables, slow corner
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    report_checks -scenes slow -path_delay max -to [get_pins [get_full_name $gate]/ENA] -format end -digits 1 >> $report
}

proc worst_slack_of {scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format end -digits 1}
    set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    tcl::mathfunc::min {*}$slacks
}
set summary [open $eco_dir/reports/route_summary.txt w]
puts $summary "swapped $swapped"
puts $summary "repaired_cells $repaired_cells"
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
