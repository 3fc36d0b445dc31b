# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SOURCES LIBERTY SDC THREADS [BLACK_BOX..]
lassign $argv top out_dir source_list liberty_list sdc_file threads
set black_boxes [lrange $argv 6 end]

proc read_list {path} {
    set channel [open $path]
    set words [split [string trim [read $channel]] "\n"]
    close $channel
    return $words
}

set_thread_count $threads

# Kit cells at the slow corner in every Vt, then the macros
foreach liberty [read_list $liberty_list] {
    read_liberty $liberty
}

# The flow swaps every flop for its scan twin of the same polarity
# (DFFHQNx1-3 to SDFHx1-3), so only flops that have one may be used.
# DFFHQx4 has Q where its twin has QN, and no scan flop has a reset pin.
# Fractional drives are barred as in the router's repair, and they are
# too weak for 870 ps here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFH* SDFL*}

# Registers pair by name with the RTL, none is joined or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set box_options {}
foreach box $black_boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}[read_list $source_list]

# Clock gates of the RTL stay as written, also those held open
set gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# Functional constraints, which may source /opt/signoff/sdc.tcl
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# Counts by kind and Vt; macros and hardened blocks are not standard cells
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(fakeram|fakeregfile)} $master] || [lsearch -exact $black_boxes $master] >= 0} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    } elseif {[regexp {^ICG} $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffers
    } elseif {[regexp {^INV} $master]} {
        dict incr counts inverters
    }
    switch -regexp -- $master {
        {_SL$} { dict incr counts SLVT }
        {_L$}  { dict incr counts LVT }
        {_R$}  { dict incr counts RVT }
    }
}

set summary [open $out_dir/summary.txt w]
dict for {name value} $counts {
    puts $summary [format "%-12s %d" $name $value]
}
puts $summary [format "%-12s %.1f" cell_area_um2 $area]
if {[dict get $counts cells] > 0} {
    puts $summary [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
}
puts $summary [format "%-12s %.1f" setup_wns_ps [worst_slack -max]]
puts $summary [format "%-12s %.1f" setup_tns_ps [total_negative_slack -max]]
close $summary

write_netlist $out_dir/synth.v
