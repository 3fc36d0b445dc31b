# Slice placement: global placement, scan stitching by location, detailed placement

source flow/common.tcl
source flow/slice/config.tcl

read_db $build_dir/3_pdn.odb
read_sdc $func_sdc
setup_design
file mkdir $build_dir/reports

# global placement
run_hook global_place
global_placement -timing_driven -density $place_density

# scan chains
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# The RTL ties each scan output low. Drop the cells that drive it (a tie cell,
# perhaps behind a buffer) where they drive nothing else, so that the port can
# take the last flop of its chain.
proc drop_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB)} $master]} {
            error "scan output [$net getName] is driven by $master"
        }
        $iterm disconnect
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {![$input isInputSignal] || $input_net eq "NULL"} continue
            $input disconnect
            if {[llength [signal_loads $input_net]] == 0} {
                drop_constant_driver $input_net
                odb::dbNet_destroy $input_net
            }
        }
        odb::dbInst_destroy $inst
    }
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

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]

# Chain k takes the k-th strip of flops from the west, runs down its western
# half and back up its eastern half, so both of its ends lie toward the ports
# on the north edge.
set chain_file [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -real -increasing -index 2 [lrange $strip $half end]]]

    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        [$block findBTerm "$scan_in_port\[$chain\]"] connect $net
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        if {[llength [signal_loads $old_net]] > 0} {
            error "[$port getName] also feeds logic"
        }
        drop_constant_driver $old_net
        $port disconnect
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $net

    puts $chain_file "chain $chain [llength $order] [join [lmap entry $order {[lindex $entry 0] getName}]]"
}
close $chain_file
puts "scan: $flop_count flops in $scan_chains chains"

# A buffer on every port but the clock, so that no port meets logic
# directly and the top sees one known cell at each pin
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs under case analysis, which holds the scan
# enable, so that one gets its buffer by hand. Repair would take it out
# again, since the enable is constant in both modes.
set enable_net [[$block findBTerm $scan_enable] getNet]
set enable_buffer [insert_buffer -net [get_nets [$enable_net getName]] -buffer_cell $port_buffer \
    -buffer_name ${scan_enable}_port -net_name ${scan_enable}_buffered]
set_dont_touch $enable_buffer

# electrical repair and legal places
estimate_parasitics -placement
repair_design
run_hook detail_place
detailed_placement

# Timing at the slow corner with ideal clocks, as placed and after setup
# repair. The first report shows what the logic and the floorplan give.
proc report_place_timing {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 >> $file
    report_design_area >> $file
}

estimate_parasitics -placement
report_place_timing $build_dir/reports/place_timing_unrepaired.rpt
run_hook place_report

repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_place_timing $build_dir/reports/place_timing.rpt

save_stage 4_place
