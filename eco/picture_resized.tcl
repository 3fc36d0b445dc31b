# Picture of a slice after area recovery or an ECO, drawn from its DEF
# offscreen: cells that took another size in one highlight colour, cells
# added by the ECO in another, over the unchanged layout.

set ::views_only 1
source flow/common.tcl
source flow/slice/config.tcl

# Cells of the start layout and their masters
set start_file [open $::env(START_DEF)]
set text [read $start_file]
close $start_file
set first [string first "\nCOMPONENTS " $text]
set last [string first "\nEND COMPONENTS" $text]
set start_master [dict create]
foreach {match name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} [string range $text $first $last]] {
    dict set start_master $name $master
}
unset text

read_def $::env(FINAL_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set block [ord::get_db_block]
set resized 0
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    if {![dict exists $start_master $name]} {
        incr added [select -type Inst -name $pattern -highlight 1]
    } elseif {[dict get $start_master $name] ne [$master getName]} {
        incr resized [select -type Inst -name $pattern -highlight 0]
    }
}
puts "picture: $resized resized cells, $added added cells"
if {$resized == 0 || $added == 0} {
    puts "picture: no changed cell was found"
    exit 1
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
    -resolution 0.1 $::env(PICTURE_FILE)
