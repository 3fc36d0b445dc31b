# Slice power grid: rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps

source flow/common.tcl
source flow/slice/config.tcl

read_db $build_dir/2_scan_swap.odb
read_sdc $func_sdc
setup_design

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. M6 carries a pair of straps every 5.4 um (20 rows), about
# 14% of its tracks. M5 has a pair every 2.7 um, about 13% of its tracks:
# with a pair every 5.4 um the full-load drop reached 1.4% at a tag macro,
# whose supply current enters through the M5 straps that cross it.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Macros. Their supply pins are M4 bars across the whole macro, and every M5
# strap that crosses one drops a via onto it.
set macro_masters_placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters_placed [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters_placed] \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Vias beside a macro's pin edge. A macro's signal pins are M4 stubs on one
# edge, and its supply bars on M4 start 24 nm inside them. Where an M5 strap
# crosses the macro just inside that edge, its via onto a supply bar stands
# 37 nm from the end of a signal wire that the router brings onto a pin on
# the same track, against the 40 nm end-to-end spacing of M4 (M4.S.2). The
# router takes the bar for part of the macro and does not flag it. Vias whose
# centre lies within $macro_pin_via_keepout um of the pin edge are taken out;
# every other strap crossing the macro keeps its vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($macro_pin_via_keepout * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    if {$xs eq {}} continue
    set xs [lsort -integer $xs]
    set macro_box [$inst getBBox]
    lappend strips [list [expr {[lindex $xs 0] - $keepout}] [$macro_box yMin] \
                         [expr {[lindex $xs end] + $keepout}] [$macro_box yMax]]
}
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach strip $strips {
                lassign $strip x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed supply vias taken out beside macro pin edges"

run_hook pdn
save_stage 3_pdn
