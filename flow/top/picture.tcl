# Picture of a stage of the top, drawn from its DEF: openroad -gui, offscreen

set ::views_only 1
source flow/common.tcl
source flow/top/config.tcl
read_slice_views

read_def $build_dir/$::env(PICTURE_STAGE).def

# cells, slices and pins; the power mesh would hide them
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
    -resolution 0.25 $::env(PICTURE_FILE)
