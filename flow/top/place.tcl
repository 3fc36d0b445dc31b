# Top placement: global placement, spine scan chains, repair and legal places

source flow/common.tcl
source flow/top/config.tcl
read_slice_views

read_db $build_dir/3_pdn.odb
read_sdc $func_sdc
setup_top
file mkdir $build_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow leaves scan_en free, so that repair builds a buffer tree for it and
# the shift paths are timed with the rest. Each sign-off mode holds it again.
unset_case_analysis [get_ports $scan_enable]

# A first placement by wire length alone gives the flops' places for the scan
# chains, before timing-driven placement buffers the nets of the scan inputs.
global_placement -density $place_density

# scan chains

# The clock port that a register's clock pin comes from, through clock gates
# and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no clock port found for [$inst getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock of [$inst getName] comes from $master"
        }
    }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Columns 2 um wide, taken from the side of the given corner ({east north},
# {west south} and so on), and walked away from its edge and back in turn
proc snake_order {flops corner} {
    lassign $corner side edge
    set xs [lmap entry $flops {lindex $entry 1}]
    set east [tcl::mathfunc::max {*}$xs]
    set west [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set column [expr {int(($side eq "east" ? $east - $x : $x - $west) / 2.0)}]
        set away [expr {$edge eq "north" ? -$y : $y}]
        set along [expr {$column % 2 ? -$away : $away}]
        lappend keyed [list $column $along $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}
}

# The corner of a set of flops nearer a point
proc corner_towards {flops x y} {
    set xs [lmap entry $flops {lindex $entry 1}]
    set ys [lmap entry $flops {lindex $entry 2}]
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    list [expr {$x > $middle_x ? "east" : "west"}] [expr {$y > $middle_y ? "north" : "south"}]
}

# The clock gate that drives a flop's clock pin, or the clock port
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [clock_source $inst]
}

# Flops that share a clock gate follow each other, so that consecutive links
# of a chain mostly share a leaf of the clock tree and need no hold buffer in
# shift. The groups are walked in the snake order of their centres, and each
# group in its own snake order, all from the same corner.
proc chain_order {flops corner} {
    set groups {}
    foreach entry $flops {
        dict lappend groups [clock_group [lindex $entry 0]] $entry
    }
    set centres {}
    dict for {group members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
        lappend centres [list $group $x $y]
    }
    set order {}
    foreach group [snake_order $centres $corner] {
        lappend order {*}[snake_order [dict get $groups $group] $corner]
    }
    return $order
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Threads the flops from the net of a scan input and returns the net of the
# last scan output.
proc thread_chain {net order} {
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    return $net
}

# The last flop drives the scan output's net, or the port moves onto the
# flop's own output net where logic already uses it.
proc end_chain {out_term inst} {
    set port_net [$out_term getNet]
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect $port_net
        return
    }
    $out_term disconnect
    $out_term connect [$output getNet]
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }
}

# No chain ends on a reset synchronizer's first stage, which must feed its
# second stage and nothing else. The last two links swap instead.
proc clear_of_synchronizer {order} {
    if {[string match *reset_sync*stage1* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    return $order
}

set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set entry [list $inst {*}[location $inst]]
    switch [clock_source $inst] {
        clk_core {lappend core_flops $entry}
        clk_axil {lappend axil_flops $entry}
        default  {error "[$inst getName] is clocked from [clock_source $inst]"}
    }
}

# Core chains 0 to 7 run from their scan inputs through slices 0 to 3, as the
# RTL wires them, and then through the northern half of the spine flops to
# their scan outputs; chains 8 to 15 through slices 4 to 7 and the southern
# half. The slices' scan inputs thus keep the RTL's drivers, and only the
# scan outputs are rewired. The halves are of equal count, and each is cut
# into strips of equal count from west to east, so all sixteen chains are
# within a flop of each other.
set core_flops [lsort -real -decreasing -index 2 $core_flops]
set north_count [expr {[llength $core_flops] / 2}]
set halves [list [lrange $core_flops 0 [expr {$north_count - 1}]] [lrange $core_flops $north_count end]]
set chain_file [open $build_dir/reports/scan_chains.txt w]
foreach half $halves first_chain [list 0 $slice_chains] {
    set half [lsort -real -index 1 $half]
    set count [llength $half]
    for {set strip 0} {$strip < $slice_chains} {incr strip} {
        set chain [expr {$first_chain + $strip}]
        set flops [lrange $half [expr {$strip * $count / $slice_chains}] [expr {($strip + 1) * $count / $slice_chains - 1}]]

        # The last slice of the row drives the scan output's net. Its pin gets
        # a net of its own, and the strip is walked from its corner nearer
        # that pin.
        set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
        set slice_output {}
        foreach iterm [[$out_term getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne $slice_master} {
                error "$scan_out_port\[$chain\] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lappend slice_output $iterm
        }
        if {[llength $slice_output] != 1} {
            error "$scan_out_port\[$chain\] reaches [llength $slice_output] slice pins"
        }
        set slice_output [lindex $slice_output 0]
        set slice_pin [[$slice_output getInst] getName]/[[$slice_output getMTerm] getName]
        if {[[$slice_output getMTerm] getName] ne "$scan_out_port\[[expr {$chain % $slice_chains}]\]"} {
            error "$scan_out_port\[$chain\] is driven by $slice_pin"
        }
        $slice_output disconnect
        set segment_net [odb::dbNet_create $block [string map {/ _ \[ _ \] {}} $slice_pin]]
        $slice_output connect $segment_net

        set box [$slice_output getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set order [clear_of_synchronizer [chain_order $flops [corner_towards $flops $pin_x $pin_y]]]
        thread_chain $segment_net $order
        end_chain $out_term [lindex $order end]
        puts $chain_file "chain $chain [llength $order] $slice_pin [join [lmap inst $order {$inst getName}]]"
    }
}

# The clk_axil chain, the last one, replaces the buffer from its scan input to
# its scan output. Its flops are walked from the north-east.
set axil_chain $scan_chains
set out_term [$block findBTerm "$scan_out_port\[$axil_chain\]"]
foreach iterm [[$out_term getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        error "$scan_out_port\[$axil_chain\] is driven by [[$inst getMaster] getName]"
    }
    odb::dbInst_destroy $inst
}

set order [clear_of_synchronizer [snake_order $axil_flops {east north}]]
set in_net [[$block findBTerm "$scan_in_port\[$axil_chain\]"] getNet]
thread_chain $in_net $order
end_chain $out_term [lindex $order end]
puts $chain_file "chain $axil_chain [llength $order] [join [lmap inst $order {$inst getName}]]"
close $chain_file
puts "scan: [llength $core_flops] core flops in $scan_chains chains, [llength $axil_flops] clk_axil flops in chain $axil_chain"

# timing-driven placement with the chains in
run_hook global_place
global_placement -timing_driven -density $place_density

# electrical repair and legal places
estimate_parasitics -placement
buffer_ports
repair_design
run_hook detail_place
detailed_placement

# Setup repair on the long spine wires, with the scan enable held low again
# as in the functional mode
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $build_dir/reports/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area >> $report
run_hook place_report

# Spine cut: signal nets with pins on both sides of the die's middle. Each is
# counted under the register, slice pin or port that drives it, found back
# through repair buffers, so the figure compares with the planned cut.
proc cut_source {net} {
    while {1} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return "port [regsub {\[\d+\]$} [$term getName] {}]"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            return "[$inst getName]/[regsub {\[\d+\]$} [[$driver getMTerm] getName] {}]"
        }
        # registers by module, generate block and name; gates keep no module
        set name [regsub -all {\\} [$inst getName] {}]
        if {[regexp {^(u_\w+)\.(?:g_(\w+)\[\d+\]\.)?(\w+)} $name -> module generate register]} {
            return [join [lsearch -all -inline -not [list $module $generate $register] {}] .]
        }
        return "spine logic"
    }
}

set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set crossing 0
set sources {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set west 0
    set east 0
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
        set box [$pin getBBox]
        if {[$box xMin] + [$box xMax] < 2 * $middle} {incr west} else {incr east}
    }
    if {$west && $east} {
        incr crossing
        dict incr sources [cut_source $net]
    }
}
set cut_file [open $build_dir/reports/spine_cut.txt w]
puts $cut_file "nets crossing x = [format %.3f [expr {$middle / double($dbu)}]] um: $crossing"
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $sources] {
    puts $cut_file [format "%6d  %s" $count $source]
}
close $cut_file
puts "spine cut: $crossing nets"

save_stage 4_place
