# Top power grid: rails, an M7 to M9 mesh and vias down to the slices

source flow/common.tcl
source flow/top/config.tcl
read_slice_views

read_db $build_dir/2_scan_swap.odb
read_sdc $func_sdc
setup_top

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh. The M5 and M6 straps repeat every 10.8 um, twice
# the slice's pitch, because the spine needs its M6 tracks for the long
# buses. pdngen cuts them where the slices block those layers.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each slice draws about 84 mA at full load through the M7 straps that cross
# it. With M7 pairs every 10.8 um and 1.6 um straps on M8 and M9 every 10 um
# the drop at full load was 4.2% at the slices' supply pins, against the
# top's 2.0%. M7 now has a pair every 5.4 um, and M8 and M9 carry straps of
# their widest, 2.0 um, every 6 um at the least spacing of 1.0 um that the kit
# allows such wide straps (2.1% with 2.0 um spacing). Only power uses M8 and
# M9.
# The M5, M6 and M7 straps are set in the top's configuration (top_straps),
# which the floorplan reads too.
foreach {layer strap} $top_straps {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
# The M9 offset keeps a strap of each rail within a pad's half width of every
# bump site below.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.72
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Via cuts above M6 are spread to the kit's spacing rules: 45 nm between V6
# cuts and the wider pitch that the M8 to M9 array needs.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their supply pins are the M6 straps, which the M7 straps cross.
# With the top's M7 pairs every 5.4 um the drop at full load was still 2.33%,
# most of it in the V6 cuts over the slices' M6 pins (884 cuts a slice). The
# slices' own grid adds an M7 pair every 2.7 um over each slice, which about
# doubles the cuts a slice can take from its pins.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.64 -pitch 2.7 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# Bump sites for the static drop analysis. Each rail has a bump every 50 um in
# x and y, VDD from 13 um and VSS from 38 um, so the two rails form a
# checkerboard with as many bumps each. VSS from 50 um left it a row short
# along the north edge. A bump feeds its net's M9 straps under its 16 um
# pad, at the pad's middle and at both of its edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 50.0
set pad_half 8.0

file mkdir $build_dir/reports
set sources [open $build_dir/reports/power_sources.toml w]
foreach net_name {VDD VSS} first {13.0 38.0} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    set points {}
    for {set y $first} {$y <= $die_height - $pad_half} {set y [expr {$y + $bump_pitch}]} {
        for {set x $first} {$x <= $die_width - $pad_half} {set x [expr {$x + $bump_pitch}]} {
            foreach strap $straps {
                if {abs($strap - $x) > $pad_half} continue
                foreach dy [list [expr {-$pad_half}] 0.0 $pad_half] {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
                }
            }
        }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "bumps: [llength $points] source points on $net_name"
}
close $sources

run_hook pdn
save_stage 3_pdn
