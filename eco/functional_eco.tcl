# Functional ECO of the slice on its routed database: the changed registers'
# cones from the patched netlist, new flops on the existing clock and scan
# chains, placement of the new cells only, repair, and routing of the
# touched nets

set eco_flow $::env(ECO_FLOW)
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
set edits $::env(ECO_EDITS)
set start_chains $::env(ECO_START_CHAINS)
# Name prefix of the patch's new nets, which must differ from every earlier ECO's
set net_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco2"}]
source $eco_flow/common.tcl
source $eco_flow/slice/config.tcl

read_db $start_db
setup_design
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
file mkdir $eco_dir/reports

set db [ord::get_db]
set block [ord::get_db_block]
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

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

remove_fillers
set frozen_cells [cell_state]
global_route -start_incremental

# Patch
source $edits
set touched [dict create]
set patch_nets [dict create]
set freed {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc net_of {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $::patch_nets $name]} {
                set net [odb::dbNet_create $::block ${::net_prefix}_$name]
                dict set ::patch_nets $name $net
            }
            return [dict get $::patch_nets $name]
        }
        pin {
            set net [[[inst_of $name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "$name/$pin has no net in the layout"
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name in the layout"
            }
            return [$bterm getNet]
        }
    }
    error "unknown reference $reference"
}

proc connect_pin {iterm reference} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::freed $old
    }
    set net [net_of $reference]
    $iterm connect $net
    touch $net
}

set added {}

# New flops take their scan twins; clock, scan enable and scan input follow
# once they are placed. The database keeps the brackets of register names
# escaped, as the netlist reader wrote them.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

foreach entry $patch_flops {
    lassign $entry name master pins
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        error "new flop $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
    lappend added $flop
    dict for {pin reference} $pins {
        if {$pin ne "CLK"} {
            connect_pin [$flop findITerm $pin] $reference
        }
    }
    dict set new_flop_clock [$flop getName] [dict get $pins CLK]
}

foreach entry $patch_gates {
    lassign $entry name master pins
    set gate [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$gate eq "NULL"} {
        error "cannot create $name as $master"
    }
    lappend added $gate
    dict for {pin reference} $pins {
        connect_pin [$gate findITerm $pin] $reference
    }
}

foreach entry $patch_sinks {
    lassign $entry kind name pin reference
    if {$kind ne "pin"} {
        error "changed output port $name is not handled"
    }
    connect_pin [[inst_of $name] findITerm $pin] $reference
}
puts "eco: [llength $patch_flops] flops and [llength $patch_gates] gates added, [llength $patch_sinks] register inputs moved"

# Sweep: gates left without loads by the moved inputs, back to the registers
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed 0
puts "eco: [llength $freed] nets lost a load"
while {[llength $freed] > 0} {
    set net [lindex $freed end]
    set freed [lrange $freed 0 end-1]
    if {[catch {$net getName}] || [loads $net] > 0} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        set dead 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads [$output getNet]] > 0} {
                set dead 0
            }
        }
        if {!$dead} continue
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net ne "NULL"} {
                $pin disconnect
                touch $pin_net
                if {[$pin isInputSignal]} {
                    lappend freed $pin_net
                }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach {name net} $touched {
    if {[catch {$net getName}]} {
        dict unset touched $name
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "eco: $removed gates swept"

# Placement of the new cells: each starts at the mean of the placed cells it
# connects to, new neighbours following over a few passes, then the
# legalizer moves only them. With ECO_PLACE=median a cell starts at the
# median in x and in y instead, which keeps a gate that joins a far, early
# signal to a path on the line between that path's cells.
set place_median [expr {[info exists ::env(ECO_PLACE)] && $::env(ECO_PLACE) eq "median"}]
proc median {values} {
    set values [lsort -integer $values]
    lindex $values [expr {([llength $values] - 1) / 2}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                lappend xs $x
                lappend ys $y
            }
        }
        if {$count > 0} {
            if {$place_median} {
                $inst setLocation [median $xs] [median $ys]
            } else {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            }
            $inst setPlacementStatus PLACED
        }
    }
}
# A cell whose nets are all wide goes to the drivers of those nets
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        if {[$inst getPlacementStatus] ne "NONE"} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || ![$other isOutputSignal]} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "[$inst getName] has no placed neighbour"
    }
}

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

set locked [lock_frozen]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Clock from the nearest flop on the same clock source, scan enable from the
# nearest scan flop
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {inst candidates} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        set d [distance $inst $candidate]
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

dict for {source names} $patch_clock_peers {
    dict set clock_peers $source [lmap name $names {inst_of $name}]
}
# Each leaf clock net takes at most three new flops: with all of them on the
# nearest leaves, 49 clock pins rose to 64 ps of slew at TT, over 60.
set leaf_limit 3
set leaf_added [dict create]
foreach entry $patch_flops {
    set flop [inst_of [lindex $entry 0]]
    set peers [dict get $clock_peers [dict get $new_flop_clock [$flop getName]]]
    set ranked [lsort -integer -index 0 [lmap candidate $peers {list [distance $flop $candidate] $candidate}]]
    set peer ""
    foreach pair $ranked {
        set leaf [[[lindex $pair 1] findITerm CLK] getNet]
        if {![dict exists $leaf_added [$leaf getName]] || [dict get $leaf_added [$leaf getName]] < $leaf_limit} {
            set peer [lindex $pair 1]
            break
        }
    }
    if {$peer eq ""} {
        error "no leaf clock net left for [$flop getName]"
    }
    dict incr leaf_added [[[$peer findITerm CLK] getNet] getName]
    foreach pin {CLK SE} {
        set net [[$peer findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        touch $net
    }
}
puts "eco: new flops on [dict size $leaf_added] leaf clock nets"

# Scan: each new flop goes into the chain of a near scan flop, right after
# it, with the chains kept within one flop of each other
set chain_file [open $start_chains]
set chains {}
foreach line [split [read $chain_file] \n] {
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    lappend chains [lrange $words 3 end]
}
close $chain_file
set next [dict create]
set chain_of [dict create]
set chain_index 0
foreach chain $chains {
    for {set i 0} {$i < [llength $chain]} {incr i} {
        dict set chain_of [lindex $chain $i] $chain_index
        if {$i + 1 < [llength $chain]} {
            dict set next [lindex $chain $i] [lindex $chain [expr {$i + 1}]]
        }
    }
    incr chain_index
}
set quota [expr {([llength $patch_flops] + [llength $chains] - 1) / [llength $chains]}]
set inserted [lrepeat [llength $chains] 0]
set chain_flops [lmap name [dict keys $next] {inst_of $name}]
foreach entry $patch_flops {
    set flop [inst_of [lindex $entry 0]]
    set ranked [lsort -integer -index 0 [lmap candidate $chain_flops {list [distance $flop $candidate] $candidate}]]
    set after ""
    foreach pair $ranked {
        set name [[lindex $pair 1] getName]
        if {[lindex $inserted [dict get $chain_of $name]] < $quota} {
            set after $name
            break
        }
    }
    set before [dict get $next $after]
    set scan_in [[inst_of $before] findITerm SI]
    set shared [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $shared
    $scan_in connect [[$flop findITerm QN] getNet]
    touch $shared
    touch [[$flop findITerm QN] getNet]
    set name [$flop getName]
    set chain [dict get $chain_of $after]
    dict set next $after $name
    dict set next $name $before
    dict set chain_of $name $chain
    lset inserted $chain [expr {[lindex $inserted $chain] + 1}]
    lappend chain_flops $flop
}

# Chain report in the flow's format, new flops in place
set out [open $eco_dir/reports/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
    set order [list [lindex $chain 0]]
    while {[dict exists $next [lindex $order end]]} {
        lappend order [dict get $next [lindex $order end]]
    }
    if {[lindex $order end] ne [lindex $chain end]} {
        error "chain $chain_index does not end on its last flop"
    }
    puts $out "chain $chain_index [llength $order] [join $order]"
    incr chain_index
}
close $out
puts "eco: scan chains [join $inserted { }] flops longer"

# Slew and load of the new nets, which synthesis left unbuffered, on
# placement estimates
estimate_parasitics -placement
repair_design
set locked [lock_frozen]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of every added, moved or resized cell lose their wires and are routed
# again
set rip_bin [expr {2 * [$block getDbUnitsPerMicron]}]
set eco_setup_margin 5

proc route_changed {reference near} {
    set changed_cells 0
    set bins [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $reference $name] && [dict get $reference $name] eq $now} continue
        incr changed_cells
        lassign [$inst getLocation] x y
        dict set bins [expr {$x / $::rip_bin}],[expr {$y / $::rip_bin}] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                touch $net
            }
        }
    }

    # Signal wires of the cells around the changed ones go too. With only the
    # changed nets free, the router circled round a hundred violations among
    # the old wires next to the new cells.
    set bins_near [dict create]
    if {!$near} {
        set bins [dict create]
    }
    foreach bin [dict keys $bins] {
        lassign [split $bin ,] bx by
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                dict set bins_near [expr {$bx + $dx}],[expr {$by + $dy}] 1
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        lassign [$inst getLocation] x y
        if {![dict exists $bins_near [expr {$x / $::rip_bin}],[expr {$y / $::rip_bin}]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                touch $net
            }
        }
    }
    set routed 0
    foreach {name net} $::touched {
        if {[catch {$net getWire} wire]} {
            dict unset ::touched $name
            continue
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr routed
        }
        dict set ::rerouted $name 1
    }
    global_route -end_incremental
    detailed_route -top_routing_layer $::top_routing_layer -output_drc $::eco_dir/reports/drc.rpt
    puts "eco: $changed_cells cells added, moved or resized, [dict size $::touched] nets touched, $routed wires removed"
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

set rerouted [dict create]
route_changed $frozen_cells 1
set patched_cells [cell_state]
extract_and_read patched
report_state "patched and routed"

# Timing repair on the extracted wires, by sizing and buffering; the frozen
# cells keep their places. Repair sees the nets it changes without wires, so
# it aims 5 ps above zero, and each round is judged on the wires that
# routing gives it; a round that falls short is followed by another. A
# 15 ps aim resized over 2,000 cells of the frozen slice in one round.
proc worst_slack_of {scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format end -digits 1}
    set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    if {[llength $slacks] == 0} {
        error "no slack at the $scene corner ($side)"
    }
    tcl::mathfunc::min {*}$slacks
}

# ECO_REPAIR_ROUNDS lowers the count of rounds, where a later stage repairs
set repair_rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 4}]
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set round_cells [cell_state]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin {*}[hook_options repair_timing]
    repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]
    set locked [lock_frozen]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    route_changed $round_cells 0
    extract_and_read round_$round
    report_state "repair round $round"
    set setup [worst_slack_of slow max]
    set hold [worst_slack_of fast min]
    puts "eco: repair round $round, setup $setup ps, hold $hold ps"
    if {$setup >= 0 && $hold >= 0} {
        break
    }
}

set changed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $frozen_cells [$inst getName]] || [dict get $frozen_cells [$inst getName]] ne $now} {
        incr changed_cells
    }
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

set summary [open $eco_dir/reports/route_summary.txt w]
puts $summary "patch_flops [llength $patch_flops]"
puts $summary "patch_gates [llength $patch_gates]"
puts $summary "swept_gates $removed"
puts $summary "changed_cells $changed_cells"
puts $summary "rerouted_nets [dict size $rerouted]"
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
