# Slice views for the top: the abstract, or the timing view of one corner

set view $::env(SLICE_VIEW)
set stage $::env(SLICE_VIEW_STAGE)
if {$view eq "lef"} {
    set ::views_only 1
} else {
    set ::single_corner $view
}
source flow/common.tcl
source flow/slice/config.tcl

read_db $build_dir/$stage.odb
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Abstract. Every layer that the slice uses is blocked over the whole
# outline, so the top crosses it on M7 alone and meets the pins at the north
# edge and the supply pins on the M6 straps.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
    exit
}

# parasitics and constraints
setup_design
set ::clock_tree_built 0
switch -glob -- $stage {
    4_place {
        estimate_parasitics -placement
    }
    5_* {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        set ::clock_tree_built 1
    }
    default {
        read_spef $build_dir/$stage.spef
        set ::clock_tree_built 1
    }
}
set ::timing_view 1
read_sdc $func_sdc
if {$::clock_tree_built} {
    report_clock_arrivals clk_core $view $build_dir/reports/view_clock_$view.rpt
}

# The view serves both modes of the top, so the scan enable is left free and
# the scan inputs keep their setup and hold checks.
unset_case_analysis [get_ports $scan_enable]

write_timing_model -library_name ${design}_$view $abstract_dir/${design}_$view.lib
