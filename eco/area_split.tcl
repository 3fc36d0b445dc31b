# Cell area of a routed slice by class, with the area that smaller drives
# and fewer buffers could give back on the paths with slack to spare. Writes
# one row per class to AREA_SPLIT (tab separated) and the largest cells
# with spare slack to AREA_SPLIT.cells.

set eco_flow $::env(ECO_FLOW)
set out_file $::env(AREA_SPLIT)
set spare $::env(AREA_SPARE_PS)
source $eco_flow/common.tcl
source $eco_flow/slice/config.tcl

read_db $::env(AREA_DB)
setup_design
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable]
foreach scene {slow fast} {
    read_spef -corner $scene $::env(AREA_SPEF)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drive families: the same function and Vt at each drive the kit offers
set banned [dict create]
set banned_file [open $::env(KIT_UPDATE)/banned_cells.txt]
foreach line [split [read $banned_file] \n] {
    if {$line ne ""} {
        dict set banned [lindex [split $line \t] 0] 1
    }
}
close $banned_file

proc fractional {name} {
    regexp {x(p[0-9]+|1p[0-9]+)} $name
}

set family [dict create]
set area_of [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        dict set area_of $name [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[regexp {^(.*)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} {
            dict lappend family $base,$vt $name
        }
    }
}

# Smallest legal master of a cell's family: the flow's own set, which leaves
# out every fractional drive, or also the fractional logic gates that the
# kit update keeps (its banned list has the fractional buffers and inverters)
proc smallest {name with_fractional} {
    if {![regexp {^(.*)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} {
        return $name
    }
    set best $name
    foreach other [dict get $::family $base,$vt] {
        if {[dict exists $::banned $other]} continue
        if {[fractional $other] && (!$with_fractional || [regexp {^(INV|BUF|HB)} $other])} continue
        if {[dict get $::area_of $other] < [dict get $::area_of $best]} {
            set best $other
        }
    }
    return $best
}

proc cell_class {inst master} {
    set name [$inst getName]
    set cell [$master getName]
    if {[string match TAPCELL* $cell]} { return tap }
    if {[regexp {^(SDF|DFF)} $cell]} { return flop }
    if {[string match ICG* $cell]} { return clock_gate }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {[regexp {^(BUF|INV)} $cell]} {
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" || [string match clkbuf* $name]} { return clock_buffer }
        if {[string match hold* $name]} { return hold_buffer }
        if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
        if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|remap|eco)} $name]} {
            return repair_[string index [string tolower $cell] 0]
        }
        return synthesis_[string index [string tolower $cell] 0]
    }
    if {[regexp {x([0-9p]+f?)_ASAP7} $cell -> drive]} {
        return logic_x$drive
    }
    return logic_other
}

# Setup slack of the cell's outputs at SS, the worst of them
proc cell_slack {inst} {
    set worst INF
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set rows [dict create]
set spare_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set class [cell_class $inst $master]
    set cell [$master getName]
    set area [dict get $area_of $cell]
    dict update rows $class row {
        if {![info exists row]} {
            set row [dict create count 0 area 0.0 spare_count 0 downsize 0.0 downsize_fractional 0.0 removable 0.0]
        }
        dict incr row count
        dict set row area [expr {[dict get $row area] + $area}]
        if {$class in {tap flop clock_gate clock_buffer}} continue
        set slack [cell_slack $inst]
        if {$slack ne "INF" && $slack < $spare} continue
        dict incr row spare_count
        set kit_gain [expr {$area - [dict get $area_of [smallest $cell 0]]}]
        set fractional_gain [expr {$area - [dict get $area_of [smallest $cell 1]]}]
        dict set row downsize [expr {[dict get $row downsize] + $kit_gain}]
        dict set row downsize_fractional [expr {[dict get $row downsize_fractional] + $fractional_gain}]
        if {[string match repair_b* $class] || [string match synthesis_b* $class]} {
            dict set row removable [expr {[dict get $row removable] + $area}]
        }
        if {$fractional_gain > 0} {
            lappend spare_cells [list $fractional_gain [$inst getName] $cell [smallest $cell 1] $slack]
        }
    }
}

set out [open $out_file w]
puts $out [join {class cells area_um2 cells_with_spare_slack downsize_um2 downsize_fractional_um2 buffer_removal_um2} \t]
set total [dict create count 0 area 0.0 spare_count 0 downsize 0.0 downsize_fractional 0.0 removable 0.0]
foreach class [lsort [dict keys $rows]] {
    set row [dict get $rows $class]
    puts $out [format "%s\t%d\t%.1f\t%d\t%.1f\t%.1f\t%.1f" $class {*}[lmap key {count area spare_count downsize downsize_fractional removable} {dict get $row $key}]]
    foreach key [dict keys $total] {
        dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
    }
}
puts $out [format "total\t%d\t%.1f\t%d\t%.1f\t%.1f\t%.1f" {*}[lmap key {count area spare_count downsize downsize_fractional removable} {dict get $total $key}]]
close $out

set out [open $out_file.cells w]
foreach entry [lrange [lsort -real -decreasing -index 0 $spare_cells] 0 199] {
    puts $out [join $entry \t]
}
close $out
puts "area split: [dict get $total count] cells, [format %.1f [dict get $total area]] um2"
