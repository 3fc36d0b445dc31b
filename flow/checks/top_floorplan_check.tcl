# Holds a placed top and the flow's settings to the floorplan and scan targets

set ::views_only 1
source flow/common.tcl
source flow/top/config.tcl
read_slice_views

set database $build_dir/4_place.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {item passed detail} {
    puts [format "%-4s %-18s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {rect} {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / $::dbu}}
}

lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# outline
verdict die.aspect [expr {abs($die_width / $die_height - 2.0) <= 0.01}] \
    [format "%.3f x %.3f um, %.3f:1 (2:1)" $die_width $die_height [expr {$die_width / $die_height}]]

# Slices: 0 to 3 the north row and 4 to 7 the south row, west to east
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set slices $index $inst
    }
}
verdict slices.count [expr {[lsort -integer [dict keys $slices]] eq {0 1 2 3 4 5 6 7}}] \
    "[dict size $slices] instances of $slice_master"

set spine_y0 -1e9
set spine_y1 1e9
dict for {index inst} $slices {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    if {$index < 4} {
        set spine_y1 [expr {min($spine_y1, $y0)}]
    } else {
        set spine_y0 [expr {max($spine_y0, $y1)}]
    }
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]

set placement_faults {}
set row_faults {}
set facing_faults {}
dict for {index inst} $slices {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend placement_faults "[$inst getName] [$inst getPlacementStatus]"
    }
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
        lappend placement_faults "[$inst getName] outside the die"
    }
    if {($index < 4) != ($y0 > $spine_middle)} {
        lappend row_faults "[$inst getName] in the wrong row"
    }
    if {$index % 4 > 0} {
        set west [dict get $slices [expr {$index - 1}]]
        if {[lindex [microns [$west getBBox]] 2] > $x0} {
            lappend row_faults "[$inst getName] not east of [$west getName]"
        }
    }

    # Every signal pin lies on the edge that faces the spine.
    set facing [expr {$index < 4 ? $y0 : $y1}]
    set away 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [microns [$iterm getBBox]] px0 py0 px1 py1
        if {abs(($py0 + $py1) / 2.0 - $facing) > 0.5} {
            incr away
        }
    }
    if {$away > 0} {
        lappend facing_faults "[$inst getName] [$inst getOrient]: $away pins off its spine edge"
    }
}
verdict slices.placed [expr {[llength $placement_faults] == 0}] "[llength $placement_faults] faults [lrange $placement_faults 0 3]"
verdict slices.rows [expr {[llength $row_faults] == 0}] "two rows of four, west to east [lrange $row_faults 0 3]"
verdict slices.facing [expr {[llength $facing_faults] == 0}] \
    [format "pins toward the spine (y %.3f to %.3f um) %s" $spine_y0 $spine_y1 [lrange $facing_faults 0 3]]

# channels between the slices of each row
set widest 0.0
set narrowest 1e9
foreach first {0 4} {
    for {set column 0} {$column < 3} {incr column} {
        set west [lindex [microns [[dict get $slices [expr {$first + $column}]] getBBox]] 2]
        set east [lindex [microns [[dict get $slices [expr {$first + $column + 1}]] getBBox]] 0]
        set widest [expr {max($widest, $east - $west)}]
        set narrowest [expr {min($narrowest, $east - $west)}]
    }
}
verdict channels [expr {$widest <= 12.0 + 1e-6 && $narrowest > 0}] \
    [format "%.3f to %.3f um (at most 12)" $narrowest $widest]

# Port sides: host and AXI on the west edge beside the spine, flash back end
# on the east edge beside it, read path on the north edge over the middle
# channel, clocks, resets and scan on the south edge, and clk_core in the
# middle channel's mouth.
set middle_west [lindex [microns [[dict get $slices 5] getBBox]] 2]
set middle_east [lindex [microns [[dict get $slices 6] getBBox]] 0]
set north_west [lindex [microns [[dict get $slices 1] getBBox]] 2]
set north_east [lindex [microns [[dict get $slices 2] getBBox]] 0]
set side_rules {
    {host_* axil_*}             west  spine
    {fbe_*}                     east  spine
    {rdp_*}                     north channel
    {clk_axil rst_* scan_*}     south any
    {clk_core}                  south channel
}
foreach {patterns side span} $side_rules {
    set count 0
    set wrong {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr count
        foreach pin [$term getBPins] {
            lassign [microns [$pin getBBox]] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            switch $side {
                west  {set on_side [expr {$x0 <= $die_x0 + 1e-3}]}
                east  {set on_side [expr {$x1 >= $die_x1 - 1e-3}]}
                north {set on_side [expr {$y1 >= $die_y1 - 1e-3}]}
                south {set on_side [expr {$y0 <= $die_y0 + 1e-3}]}
            }
            switch $span {
                spine   {set within [expr {$y >= $spine_y0 && $y <= $spine_y1}]}
                channel {
                    if {$side eq "north"} {
                        set within [expr {$x >= $north_west && $x <= $north_east}]
                    } else {
                        set within [expr {$x >= $middle_west && $x <= $middle_east}]
                    }
                }
                default {set within 1}
            }
            if {!$on_side || !$within} {
                lappend wrong [format "%s at %.2f %.2f" $name $x $y]
            }
        }
    }
    verdict ports.[lindex [split [lindex $patterns 0] _*] 0] [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count ports on the $side edge, $span: [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# Routing layers: signals up to M7, the supply mesh on M8 and M9
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict layers.signal [expr {[$block getMinRoutingLayer] >= 1 && $high eq "M7" && $top_routing_layer eq "M7"}] \
    "signals on $low to $high, detailed routing up to $top_routing_layer (M1 to M7)"
set supply_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict set supply_layers $net_name [[$box getTechLayer] getName] 1
            }
        }
    }
}
set mesh_ok 1
foreach net_name {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers $net_name $layer]} {
            set mesh_ok 0
        }
    }
}
verdict layers.supply $mesh_ok \
    "supply straps: [join [lmap net_name {VDD VSS} {format "%s on %s" $net_name [lsort [dict keys [dict get $supply_layers $net_name]]]}] {, }]"

# Scan chains, traced from each scan input through SI and QN, through the
# slices from scan_in to scan_out of the same index, to a scan output.
# Repair may put buffers on any of these nets, and on the clock and enable.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc loads_through_repeaters {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_repeaters [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc ports_through_repeaters {net} {
    set ports [lmap term [$net getBTerms] {$term getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ports {*}[ports_through_repeaters [$output getNet]]
                }
            }
        }
    }
    return $ports
}

# Back from a pin through repeaters and clock gates to the port that feeds it
proc root_port {iterm} {
    for {set depth 0} {$depth < 60} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain
    }
}
verdict scan.swapped [expr {$plain == 0}] "[dict size $scan_flops] scan flops, $plain flops or latches without scan"

set core_lengths {}
foreach chain [lsort -integer [concat [lsearch -all -inline -not [lmap term [$block getBTerms] {
        if {![regexp "^$scan_in_port\\\[(\\d+)\\\]$" [$term getName] -> index]} continue
        set index
    }] {}]]] {
    set domain [expr {$chain < $scan_chains ? "clk_core" : "clk_axil"}]
    set expected_slices [expr {$chain >= $scan_chains ? {} : ($chain < $slice_chains ? {0 1 2 3} : {4 5 6 7})}]
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    set passed {}
    set broken {}
    set last ""
    while {1} {
        set next {}
        foreach iterm [loads_through_repeaters $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [[$inst getMaster] getName] eq $slice_master && [string match "$scan_in_port\\\[*" $pin]} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            if {[llength $next] > 1} {
                lappend broken "[$net getName] feeds [llength $next] scan inputs"
            }
            break
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $slice_master} {
            regexp {(\d+)$} [$inst getName] -> index
            regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit
            if {$bit != $chain % $slice_chains} {
                lappend broken "enters [$inst getName] at scan_in\[$bit\]"
            }
            lappend passed $index
            set net [[$inst findITerm "$scan_out_port\[$bit\]"] getNet]
            if {$net eq "NULL"} {
                lappend broken "[$inst getName] scan_out\[$bit\] open"
                break
            }
            continue
        }
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
            lappend broken "$name twice"
            break
        }
        dict set scan_flops $name 1
        if {[llength $passed] < [llength $expected_slices]} {
            lappend broken "$name before the last slice"
        }
        if {[root_port [$inst findITerm CLK]] ne $domain} {
            lappend broken "$name on [root_port [$inst findITerm CLK]]"
        }
        if {[root_port [$inst findITerm SE]] ne $scan_enable} {
            lappend broken "$name SE"
        }
        set last $name
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {"$scan_out_port\[$chain\]" ni [ports_through_repeaters $net]} {
        lappend broken "ends at [$net getName]"
    }
    if {$passed ne $expected_slices} {
        lappend broken "through slices {$passed}"
    }
    if {[string match *reset_sync*stage1* $last]} {
        lappend broken "ends on $last"
    }
    if {$chain < $scan_chains} {
        lappend core_lengths $length
    }
    verdict scan.chain$chain [expr {[llength $broken] == 0 && $length > 0}] \
        "$domain, $length spine flops, slices {$passed} [lrange $broken 0 3]"
}
set chains [expr {[llength $core_lengths] + 1}]
verdict scan.count [expr {$chains == $scan_chains + 1 && $scan_chains == 16 && $slice_chains == 8}] \
    "$chains chains: $scan_chains on clk_core through the slices' $slice_chains, one on clk_axil"
set unchained [llength [lmap {name seen} $scan_flops {
    if {$seen} continue
    set name
}]]
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]
verdict scan.balance [expr {$unchained == 0 && $spread <= 1 + [llength $core_lengths] / 8}] \
    "core chain lengths from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths], $unchained flops off every chain"

puts "top floorplan check: $failures failed"
if {$failures > 0} {
    exit 1
}
