# Slice clock tree, timing repair after it and detailed placement

source flow/common.tcl
source flow/slice/config.tcl

read_db $build_dir/4_place.odb
read_sdc $func_sdc
setup_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are priced as M5, which carries the trunks. The platform's
# default of about 51 ohm/um is nearer M1 and makes the tree too deep.
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins are taken off the tree while it is built, because the tree
# builder would give them a branch of their own, balanced apart from the
# registers. They are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off"

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[hook_options clock_tree_synthesis]

# Each macro gets a clock buffer of its own beside its clock pins, driven
# from the net that feeds the nearest leaf buffer under the macro's own gate.
# The macro is then clocked with the registers around it, and its pin's
# 25 fF stays off the registers' leaf nets.
proc is_tree_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# Leaf buffers of the tree below a net, each as {buffer input_net}
proc leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_buffer $inst]} continue
        set output [$inst findITerm Y]
        set below [leaf_buffers [$output getNet]]
        if {[llength $below] == 0} {
            lappend found [list $inst $net]
        } else {
            lappend found {*}$below
        }
    }
    return $found
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}

set hung {}
dict for {macro entries} $macro_pins {
    lassign [lindex $entries 0] first_pin root_name
    lassign [centre [$first_pin getBBox]] pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf [leaf_buffers [$block findNet $root_name]] {
        lassign $leaf buffer parent
        lassign [centre [$buffer getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    set pins {}
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm connect $best
        lappend pins {*}[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set name [string map {. _ \\ {} [ _ ] _} $macro]_clock
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name $name -net_name $name
    lappend hung [format "%s %d pins from %s, leaf buffer %.1f um away" $macro [llength $pins] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}
file mkdir $build_dir/reports
set hung_file [open $build_dir/reports/macro_clocks.txt w]
puts $hung_file [join $hung \n]
close $hung_file

# Port budgets count from the mean register arrival once the tree is built,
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

    # gating checks: setup at the slow corner, hold at the fast one
    foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
        set enable [get_pins [get_full_name $gate]/ENA]
        report_checks -scenes slow -path_delay max -to $enable -format end -digits 1 >> $file
        report_checks -scenes fast -path_delay min -to $enable -format end -digits 1 >> $file
    }
}
report_cts_timing $build_dir/reports/cts_timing_unrepaired.rpt

# setup, then hold with a margin
repair_timing -setup -setup_margin $setup_margin {*}[hook_options repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[hook_options repair_timing]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_cts_timing $build_dir/reports/cts_timing.rpt
report_clock_arrivals clk_core {slow fast} $build_dir/reports/cts_clock.rpt
run_hook cts_report

save_stage 5_cts
