# Scan flops of the spine: every plain flop becomes its scan twin of the same drive and Vt

source flow/common.tcl
source flow/top/config.tcl
read_slice_views

read_db $build_dir/1_floorplan.odb
read_sdc $func_sdc
setup_top

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
}

# DFFHQNxN and SDFHxN both give QN, so the logic keeps its polarity. The scan
# input stays open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        if {[$master isCore] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}

if {[llength $kept]} {
    error "flops without a scan twin: [join $kept {, }]"
}
puts "scan swap: $swapped flops"

run_hook scan_swap
save_stage 2_scan_swap
