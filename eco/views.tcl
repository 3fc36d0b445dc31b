# Views of a level after the ECO: the abstract, or the timing view of one
# corner under the updated kit, each in a session of its own

set level $::env(ECO_LEVEL)
set view $::env(ECO_VIEW)
set eco_flow $::env(ECO_FLOW)
set eco_dir $::env(ECO_DIR)
if {$view eq "lef"} {
    set ::views_only 1
} else {
    set ::single_corner $view
}
source $eco_flow/common.tcl
source $eco_flow/[string map {zmc_ {}} $level]/config.tcl

# The top times its slices by their own ECO views of the same corner.
if {$level eq "zmc_top"} {
    read_lef $slice_views/$slice_master.lef
    if {$view ne "lef"} {
        read_liberty -corner $view $slice_views/${slice_master}_$view.lib
    }
}

read_db $eco_dir/6_final.odb
set views_dir $eco_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

if {$level eq "zmc_top"} {
    setup_top
} else {
    setup_design
}
read_spef $eco_dir/6_final.spef
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $func_sdc
if {$level eq "zmc_slice"} {
    report_clock_arrivals clk_core $view $eco_dir/reports/view_clock_$view.rpt
}

# Both modes of the parent use the view, so the scan enable stays free.
unset_case_analysis [get_ports $scan_enable]

write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
