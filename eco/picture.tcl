# Picture of a slice after a functional ECO, drawn from its DEF offscreen:
# the ECO's new gates in one highlight colour, its new flops in another, over
# the unchanged layout. ECO_PREFIX names the ECO's cells.

set ::views_only 1
source flow/common.tcl
source flow/slice/config.tcl

read_def $::env(ECO_DIR)/6_final.def
source $::env(ECO_DIR)/patch.tcl

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco2"}]
set gates [select -type Inst -name "${prefix}_*" -highlight 0]
set flops 0
foreach flop $patch_flops {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} [lindex $flop 0]]
    incr flops [select -type Inst -name $pattern -highlight 1]
}
puts "picture: $gates new gates, $flops new flops of [llength $patch_flops]"
if {$flops != [llength $patch_flops] || $gates == 0} {
    puts "picture: not every new cell was found"
    exit 1
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
    -resolution 0.1 $::env(PICTURE_FILE)
