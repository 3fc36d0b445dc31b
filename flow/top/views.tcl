# Top views for the chip: the abstract, or the timing view of one corner

set view $::env(TOP_VIEW)
if {$view eq "lef"} {
    set ::views_only 1
} else {
    set ::single_corner $view
}
source flow/common.tcl
source flow/top/config.tcl

# The slices are timed by their own view of the same corner.
read_lef $slice_views/$slice_master.lef
if {$view ne "lef"} {
    read_liberty -corner $view $slice_views/${slice_master}_$view.lib
}

read_db $build_dir/6_final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# Abstract. Every layer that the top uses is blocked over the whole outline,
# so the chip meets the top at its pins alone.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# parasitics and constraints
setup_top
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $func_sdc

# The view serves both modes of the chip, so the scan enable is left free and
# the scan inputs keep their setup and hold checks.
unset_case_analysis [get_ports $scan_enable]

write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
