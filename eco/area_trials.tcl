# One trial of area recovery on release 1.1's routed slice, timed on its
# extracted wires and not routed: which cells come out, whether fractional
# drives of logic gates may be chosen, and the hold margin. Prints the area
# and the worst slacks after each step, for the run record.

set eco_flow $::env(ECO_FLOW)
set trial $::env(TRIAL)
source $eco_flow/common.tcl
source $eco_flow/slice/config.tcl

read_db $::env(ECO_START)
setup_design
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
foreach scene {slow fast} {
    read_spef -corner $scene $::env(ECO_START_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

proc step {label} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
    }
    puts [format "trial: %s\t%s\t%.1f\t%.2f\t%s\t%s" $::trial $label $area [expr {100.0 * $area / $::row_area}] \
        [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}

step start
remove_fillers
set_opt_config -keep_logic 1 -keep_port_buffers 1

if {$::env(FRACTIONAL)} {
    foreach lib_cell [get_lib_cells *] {
        set name [get_name $lib_cell]
        if {[regexp {x(p[0-9]+)_ASAP7} $name] && ![regexp {^(INV|BUF|HB)} $name]} {
            unset_dont_use $lib_cell
        }
    }
}

if {$::env(HOLD_CELLS_OUT)} {
    remove_buffers [get_cells hold*]
    step "hold cells out"
}

# Buffers of repair with setup slack above UNBUFFER_SETUP_PS and hold slack
# above UNBUFFER_HOLD_PS at their outputs; clock, port and hold cells stay
if {$::env(UNBUFFER_SETUP_PS) ne ""} {
    set buffers {}
    foreach cell [get_cells -filter "ref_name =~ BUF*"] {
        set name [get_name $cell]
        if {[regexp {^(clkbuf|input|output|hold)} $name]} continue
        set pin [get_pins $name/Y]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {($setup eq "INF" || $setup > $::env(UNBUFFER_SETUP_PS)) && ($hold eq "INF" || $hold > $::env(UNBUFFER_HOLD_PS))} {
            lappend buffers $cell
        }
    }
    remove_buffers $buffers
    step "[llength $buffers] buffers out"
}

repair_timing -recover_power 100 -setup_margin 10
step "drives recovered"
repair_design
repair_timing -setup -setup_margin 5 -skip_cell_moves
step "setup repaired"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -skip_cell_moves
step "hold repaired"
