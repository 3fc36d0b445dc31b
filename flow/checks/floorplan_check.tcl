# Holds a placed slice and the flow's settings to the floorplan and scan targets

set ::views_only 1
source flow/common.tcl
source flow/slice/config.tcl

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

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# settings
verdict settings.gap [expr {$pin_access_gap >= 3.0}] "pin-access gap $pin_access_gap um (at least 3)"
verdict settings.taps [expr {$tap_distance <= 25}] "tap distance $tap_distance um (rule 30)"
verdict settings.chains [expr {$scan_chains == 8}] "$scan_chains chains (8)"
verdict settings.ports [expr {$port_edge eq "top" && [[$tech findLayer $port_layer] getDirection] eq "VERTICAL"}] \
    "ports on the $port_edge edge on $port_layer"

# routing layers
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict layers.signal [expr {[$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] <= 6}] \
    "signals on $low to $high (M1 to M6)"

# macros, halos and pin-access gaps
set macros {}
set stdcells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [[$inst getMaster] getName] eq $tap_master} {
        lappend taps $inst
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } elseif {[$master isCore]} {
        lappend stdcells $inst
    }
}
verdict macros.count [expr {[llength $macros] == 10 || [llength $macros] == 9}] "[llength $macros] macros"

set keepouts {}
foreach macro $macros {
    lassign [microns [$macro getBBox]] x0 y0 x1 y1
    set name [$macro getName]
    set status [$macro getPlacementStatus]
    verdict macro.placed [expr {$status in {FIRM LOCKED FIXED}}] "$name $status"
    verdict macro.inside [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}] \
        "$name at [format {%.3f %.3f} $x0 $y0] [$macro getOrient]"

    # Signal pins must all lie on one vertical edge, which tells where they face.
    set edges {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        lassign [microns [$iterm getBBox]] px0 py0 px1 py1
        if {abs($px0 - $x0) < 0.05} {
            lappend edges west
        } elseif {abs($px1 - $x1) < 0.05} {
            lappend edges east
        } else {
            lappend edges other
        }
    }
    set edges [lsort -unique $edges]
    verdict macro.orient [expr {[llength $edges] == 1 && $edges ne "other" && [$macro getOrient] in {R0 MY MX R180}}] \
        "$name [$macro getOrient], pins on the $edges edge"

    # In front of the pin edge: logic rows or an empty gap, at least 3 um wide
    # and clear of every other macro.
    if {$edges eq "west"} {
        set front [list [expr {$x0 - 3.0}] $y0 $x0 $y1]
    } else {
        set front [list $x1 $y0 [expr {$x1 + 3.0}] $y1]
    }
    set clear [expr {[lindex $front 0] >= $core_x0 - 1e-6 && [lindex $front 2] <= $core_x1 + 1e-6}]
    foreach other $macros {
        if {$other ne $macro && [overlaps $front [microns [$other getBBox]]]} {
            set clear 0
        }
    }
    verdict macro.pin_gap $clear "$name pin edge faces 3 um of core"

    # Supply vias beside the pin edge. A via's M4 enclosure reaches at most
    # 52 nm from its centre, and a signal wire ends on the pin's inner edge,
    # so a via centre under 92 nm from the pin stubs breaks the 40 nm
    # end-to-end spacing of M4 on a shared track (M4.S.2). The item wants
    # 100 nm.
    set pin_x0 1e9
    set pin_x1 -1e9
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        lassign [microns [$iterm getBBox]] px0 py0 px1 py1
        set pin_x0 [expr {min($pin_x0, $px0)}]
        set pin_x1 [expr {max($pin_x1, $px1)}]
    }
    set nearest 1e9
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                lassign [microns $sbox] vx0 vy0 vx1 vy1
                set vx [expr {($vx0 + $vx1) / 2.0}]
                set vy [expr {($vy0 + $vy1) / 2.0}]
                if {$vy < $y0 || $vy > $y1} continue
                set gap [expr {$vx < $pin_x0 ? $pin_x0 - $vx : ($vx > $pin_x1 ? $vx - $pin_x1 : 0.0)}]
                set nearest [expr {min($nearest, $gap)}]
            }
        }
    }
    verdict macro.pin_vias [expr {$nearest >= 0.100}] \
        [format "%s nearest M4 supply via %.3f um from the pin stubs (at least 0.100)" $name $nearest]

    lappend keepouts [list [expr {$x0 - $macro_halo + 1e-3}] [expr {$y0 - $macro_halo + 1e-3}] \
                           [expr {$x1 + $macro_halo - 1e-3}] [expr {$y1 + $macro_halo - 1e-3}] $name]
}

# Where the macros sit: window pair west, data pair and tags east, register
# files around the middle.
set core_width [expr {$core_x1 - $core_x0}]
foreach macro $macros {
    lassign [microns [$macro getBBox]] x0 y0 x1 y1
    set centre [expr {(($x0 + $x1) / 2.0 - $core_x0) / $core_width}]
    switch -glob -- "[[$macro getMaster] getName] [$macro getName]" {
        "fakeram_256x128 *window*" {set wanted {0.0 0.34}}
        "fakeram_256x128 *"        {set wanted {0.66 1.0}}
        "fakeram7_64x28 *"         {set wanted {0.66 1.0}}
        default                    {set wanted {0.34 0.66}}
    }
    verdict macro.region [expr {$centre >= [lindex $wanted 0] && $centre <= [lindex $wanted 1]}] \
        "[$macro getName] centre at [format %.2f $centre] of the width"
}

set intruders 0
foreach cell [concat $stdcells $taps] {
    set box [microns [$cell getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            incr intruders
            break
        }
    }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells inside a macro halo or pin-access gap"

# Utilization over the rows, which tapcell cut around macros and halos. Fill
# is left out, so a routed database reads the same as a placed one.
set row_area 0.0
foreach row [$block getRows] {
    lassign [microns [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
foreach cell [concat $stdcells $taps] {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
# A functional ECO keeps the outline and fills the core beyond the target
# the floorplan was sized for. It is held to the placement density that the
# flow's placer used, above which the placer would not have packed cells.
if {[info exists ::env(CHECK_ECO_OUTLINE)] && $::env(CHECK_ECO_OUTLINE) ne ""} {
    verdict utilization [expr {$utilization <= 100.0 * $place_density}] \
        [format "%.2f%% (%.1f um2 of cells and taps over %.1f um2 of rows; floorplan target %.0f%%, ECO ceiling %.0f%%)" \
             $utilization $cell_area $row_area $utilization_target [expr {100.0 * $place_density}]]
} else {
    verdict utilization [expr {$utilization <= $utilization_target && $utilization >= $utilization_target - 12.0}] \
        [format "%.2f%% (%.1f um2 of cells and taps over %.1f um2 of rows in %.0f um2 of core; target %.0f%%)" \
             $utilization $cell_area $row_area $core_area $utilization_target]
}

# ports
set misplaced {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lassign [microns $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                if {$layer ne "M6"} {
                    lappend misplaced "[$term getName] on $layer"
                }
            } elseif {abs($y1 - $die_y1) > 1e-3 || $layer ne $port_layer} {
                lappend misplaced "[$term getName] at [format {%.2f %.2f} $x0 $y0] on $layer"
            } else {
                lappend port_x $x0
            }
        }
    }
}
verdict ports.side [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off the north edge or off their layer [lrange $misplaced 0 4]"
set port_x [lsort -real $port_x]
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set offset [expr {([lindex $port_x 0] + [lindex $port_x end]) / 2.0 - $middle}]
verdict ports.middle [expr {abs($offset) <= 5.0}] \
    [format "signal pins from %.1f to %.1f um, centre %.1f um from the middle" [lindex $port_x 0] [lindex $port_x end] $offset]

# Every cell within 30 um of a tap along both its wells: a tap in its own row,
# or in the row that shares the well on that side.
set tap_rows {}
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend tap_rows $y [expr {$x / $dbu}]
}
dict for {y xs} $tap_rows {
    dict set tap_rows $y [lsort -real $xs]
}
proc nearest_tap {y x} {
    if {![dict exists $::tap_rows $y]} {
        return 1e9
    }
    set xs [dict get $::tap_rows $y]
    set index [lsearch -sorted -real -bisect $xs $x]
    set best 1e9
    foreach candidate [list [lindex $xs $index] [lindex $xs [expr {$index + 1}]]] {
        if {$candidate ne ""} {
            set best [expr {min($best, abs($candidate - $x))}]
        }
    }
    return $best
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far 0
set worst 0.0
foreach cell $stdcells {
    lassign [$cell getLocation] x y
    set x [expr {$x / $dbu}]
    set own [nearest_tap $y $x]
    set below [expr {min($own, [nearest_tap [expr {$y - $row_height}] $x])}]
    set above [expr {min($own, [nearest_tap [expr {$y + $row_height}] $x])}]
    set distance [expr {max($below, $above)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 30.0} {
        incr far
    }
}
verdict taps [expr {$far == 0}] [format "%d cells beyond 30 um of a tap, farthest %.1f um" $far $worst]

# Scan chains, traced from each scan input through SI and QN to its output.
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
    for {set depth 0} {$depth < 40} {incr depth} {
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
foreach cell $stdcells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        dict set scan_flops [$cell getName] 0
    }
}
set plain [llength [lmap cell $stdcells {
    if {![regexp {^DFF|^DHL|^DLL} [[$cell getMaster] getName]]} continue
    set cell
}]]
verdict scan.swapped [expr {$plain == 0}] "[dict size $scan_flops] scan flops, $plain flops or latches without scan"

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    while {1} {
        set next [lmap iterm [loads_through_repeaters $net] {
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            $iterm getInst
        }]
        if {[llength $next] > 1} {
            lappend broken "[$net getName] feeds [llength $next] scan inputs"
        }
        if {[llength $next] != 1} {
            break
        }
        set name [$next getName]
        if {[dict get $scan_flops $name]} {
            lappend broken "$name twice"
            break
        }
        dict set scan_flops $name 1
        if {[root_port [$next findITerm SE]] ne $scan_enable} {
            lappend broken "$name SE"
        }
        if {[root_port [$next findITerm CLK]] ne "clk_core"} {
            lappend broken "$name clock"
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {"$scan_out_port\[$chain\]" ni [ports_through_repeaters $net]} {
        lappend broken "chain $chain ends at [$net getName]"
    }
    lappend lengths $length
}
set unchained [llength [lmap {name seen} $scan_flops {
    if {$seen} continue
    set name
}]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan.chains [expr {[llength $broken] == 0 && $unchained == 0 && $spread <= 1}] \
    "lengths $lengths, $unchained flops off every chain [lrange $broken 0 4]"

puts "floorplan check: $failures failed"
if {$failures > 0} {
    exit 1
}
