# Standard-cell power of the top at full load and idle, and its static drop at the bumps

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set out_dir [setting TOP_POWER_DIR build/checks/top_power]
set top_final [setting TOP_FINAL build/zmc_top/6_final]
set slice_views [setting SLICE_VIEWS build/zmc_slice/abstract]
set slice_report [setting SLICE_POWER_REPORT build/signoff_power/zmc_slice_load/report.json]
set windows [list idle [setting TOP_IDLE_VCD $out_dir/idle.vcd] load [setting TOP_LOAD_VCD $out_dir/load.vcd]]
set vcd_scope [setting TOP_VCD_SCOPE zmc_tb/dut]
set idle_limit [setting TOP_IDLE_LIMIT 15.0]
set ir_limit [setting TOP_IR_LIMIT 2.0]
set nets {VDD VSS}
set slice_master zmc_slice
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

set failures 0
proc verdict {item passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
    return $passed
}

# inputs
set inputs [list $top_final.def $top_final.spef $slice_views/$slice_master.lef \
                $slice_views/${slice_master}_typical.lib $slice_report]
foreach {window vcd} $windows {
    lappend inputs $vcd
}
foreach net $nets {
    lappend inputs $out_dir/$net.vsrc
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL inputs: $file can't be read"
        exit 1
    }
}
file mkdir $out_dir

# The slice's own full-load run, macros included
package require json
set handle [open $slice_report]
set slice_run [json::json2dict [read $handle]]
close $handle
if {[dict get $slice_run checks power status] ne "pass" || ![dict exists $slice_run figures power_mw]} {
    puts "FAIL inputs: $slice_report holds no passed power check"
    exit 1
}
set slice_mw [dict get $slice_run figures power_mw]

# Physical views. The router writes a database of a newer schema than
# openroad reads, so the layout comes in as its DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_lef $slice_views/$slice_master.lef

# typical corner, every Vt, from KIT_LIB_DIR for another kit release
set cell_lib_dir [setting KIT_LIB_DIR $platform/lib/NLDM]
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $cell_lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release.lib.gz
    }
    read_liberty $cell_lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_liberty $slice_views/${slice_master}_typical.lib

read_def $top_final.def
read_spef $top_final.spef
set ::clock_tree_built 1
read_sdc constraints/zmc_top_func.sdc
set_propagated_clock [all_clocks]

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice_master" *] {get_full_name $cell}]]
verdict "slices" [expr {[llength $slices] == 8}] "[llength $slices] instances of $slice_master"
set register_count [llength [all_registers -cells]]

# Power of each window. Register outputs and ports carry the simulation's
# activity; the timer propagates it through the logic. The slices and their
# macros are the Macro group of the report, left out of the standard cells.
proc group_power {text group} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "report_power has no $group row"
    }
    return $total
}

set power_ok 1
foreach {window vcd} $windows {
    # with_output_to_variable runs its body in a procedure of its own, so
    # the body is built with its values in place.
    with_output_to_variable vcd_log [list read_vcd -scope $vcd_scope $vcd]
    regexp {Annotated (\d+) pin activities} $vcd_log -> annotated
    set power_ok [expr {[verdict "$window annotation" [expr {[info exists annotated] && $annotated > $register_count}] \
                             "[expr {[info exists annotated] ? $annotated : 0}] pins from $vcd, $register_count registers"] && $power_ok}]
    unset -nocomplain annotated
    with_output_to_variable report {report_power -digits 6}
    with_output_to_variable annotation {report_activity_annotation}
    set file [open $out_dir/power_$window.rpt w]
    puts $file $report
    puts $file $annotation
    close $file
    set total [group_power $report Total]
    set macro [group_power $report Macro]
    set pad [group_power $report Pad]
    set cell_mw($window) [expr {($total - $macro - $pad) * 1e3}]
    puts [format "FIGURE %s_cell_power_mw_zmc_top %.4f" $window $cell_mw($window)]
}
set idle_pct [expr {100.0 * $cell_mw(idle) / $cell_mw(load)}]
puts [format "FIGURE idle_power_pct_zmc_top %.2f" $idle_pct]
# The idle target is the block's, top and slices together, which idle-power
# judges from these figures, so the top's own share is printed only.
puts [format "info idle power          %.2f%% of full load for the top alone, for the record (the block's target is %.1f%%)" \
          $idle_pct $idle_limit]

# Static drop at full load, whose window was read last. The kit's setRC
# gives M1 to M7 and the vias, and M8 and M9 get the sign-off's own
# resistance, since the platform has none for them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set supply [setting TOP_SUPPLY_V 0.7]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures_before_grid $failures

# Each slice draws its own full-load figure. The timer gives a slice the
# switching power of the top's nets that it drives, and that part is taken
# off, so each slice draws exactly the figure of its own run.
foreach slice $slices {
    set timer_w [lindex [sta::instance_power [get_cells $slice] [sta::cmd_scene]] 3]
    set extra_w [expr {$slice_mw * 1e-3 - $timer_w}]
    if {$extra_w < 0} {
        verdict "slice power" 0 "$slice draws [expr {$timer_w * 1e3}] mW in the timer, above $slice_mw mW"
        continue
    }
    set_pdnsim_inst_power -inst $slice -power $extra_w
}

# Every bump must lie on an M9 strap of its own net, since the solver would
# move a stray one to the nearest node without a word.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net $nets {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set stray {}
    set sources 0
    set file [open $out_dir/$net.vsrc]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} continue
        lassign [split $line ,] x y size volts
        incr sources
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set hit 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            lappend stray "($x, $y)"
        }
        set source_volts($net) [string trim $volts]
    }
    close $file
    verdict "$net sources" [expr {$sources > 0 && [llength $stray] == 0}] \
        "$sources bumps, [llength $stray] off the net's M9 straps [lrange $stray 0 2]"
}
if {[info exists source_volts(VDD)] && $source_volts(VDD) != $supply} {
    verdict "VDD sources" 0 "sources at $source_volts(VDD) V against a supply of $supply V"
}
if {$failures > $failures_before_grid} {
    puts "FAIL inputs of the drop analysis"
    exit 1
}

# The worst terminal of a voltage file, over all instances and over the
# standard cells alone: {instance x y drop_v} each
proc worst_terminals {file net supply slices} {
    set worst {"" 0 0 -1.0}
    set worst_cell {"" 0 0 -1.0}
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
        if {$drop > [lindex $worst 3]} {
            set worst [list $instance $x $y $drop]
        }
        if {$drop > [lindex $worst_cell 3] && [lsearch -exact $slices $instance] < 0} {
            set worst_cell [list $instance $x $y $drop]
        }
    }
    close $handle
    list $worst $worst_cell
}

# The report prints three digits, so the worst drop is taken from the
# analysis's metrics.
set ir_pct 0.0
foreach net $nets {
    set metrics $out_dir/$net.metrics.json
    file delete $metrics
    utl::open_metrics $metrics
    with_output_to_variable text [list analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc \
                                      -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.rpt]
    utl::close_metrics $metrics
    puts $text
    set drop_v ""
    if {[file readable $metrics]} {
        set handle [open $metrics]
        dict for {key value} [json::json2dict [read $handle]] {
            if {[string match "design_powergrid__drop__worst__net:${net}__*" $key]} {
                set drop_v $value
            }
        }
        close $handle
    }
    if {$drop_v eq "" || ![regexp {Total power\s*:\s*(\S+) W} $text -> grid_w]} {
        puts "FAIL $net: no drop from the analysis"
        exit 1
    }
    set drop_pct($net) [expr {100.0 * $drop_v / $supply}]
    set drop_mv($net) [expr {$drop_v * 1e3}]
    set ir_pct [expr {max($ir_pct, $drop_pct($net))}]
    puts [format "FIGURE ir_drop_mv_top_%s %.3f (%.1f mW on the grid)" $net $drop_mv($net) [expr {$grid_w * 1e3}]]
    foreach terminal [worst_terminals $out_dir/$net.voltage.csv $net $supply $slices] kind {"of all" "of the cells"} {
        lassign $terminal instance x y drop
        puts [format "worst %s %s: %.2f mV at %s (%s, %s um)" $net $kind [expr {$drop * 1e3}] $instance $x $y]
    }
}
puts [format "FIGURE ir_drop_pct_top %.3f" $ir_pct]
set ir_ok [verdict "ir drop" [expr {$ir_pct <= $ir_limit}] [format "%.3f%% of %.2f V, at most %.1f%%" $ir_pct $supply $ir_limit]]

# results for the idle-power and ir-sum checks
set file [open $out_dir/top_power.json w]
puts $file "{"
puts $file "  \"level\": \"zmc_top\","
puts $file "  \"layout\": \"$top_final.def\","
puts $file "  \"figures\": {"
puts $file [format "    \"load_cell_power_mw\": %.6f," $cell_mw(load)]
puts $file [format "    \"idle_cell_power_mw\": %.6f," $cell_mw(idle)]
puts $file [format "    \"idle_power_pct\": %.4f," $idle_pct]
puts $file [format "    \"slice_power_mw\": %.6f," $slice_mw]
puts $file [format "    \"ir_drop_mv_VDD\": %.4f," $drop_mv(VDD)]
puts $file [format "    \"ir_drop_mv_VSS\": %.4f," $drop_mv(VSS)]
puts $file [format "    \"ir_drop_pct\": %.4f" $ir_pct]
puts $file "  },"
puts $file "  \"checks\": {"
puts $file "    \"power\": {\"status\": \"[expr {$power_ok ? "pass" : "fail"}]\"},"
puts $file "    \"ir\": {\"status\": \"[expr {$ir_ok ? "pass" : "fail"}]\"}"
puts $file "  }"
puts $file "}"
close $file

if {$failures > 0} {
    exit 1
}
