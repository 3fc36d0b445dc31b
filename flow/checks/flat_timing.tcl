# Flat timing of the routed top with its eight routed slices, in sta or openroad

set modes {func shift}
set out_dir [expr {[info exists ::env(FLAT_TIMING_DIR)] ? $::env(FLAT_TIMING_DIR) : "build/flat_timing"}]
set top_final [expr {[info exists ::env(TOP_FINAL)] ? $::env(TOP_FINAL) : "build/zmc_top/6_final"}]
set slice_final [expr {[info exists ::env(SLICE_FINAL)] ? $::env(SLICE_FINAL) : "build/zmc_slice/6_final"}]
file mkdir $out_dir

# The parent starts one session for each mode, because the constraints of one
# mode can't be taken back in a session, and gathers their verdicts. Any miss
# or unreadable input ends the run with a non-zero exit.
if {![info exists ::env(FLAT_MODE)]} {
    set failed 0
    foreach mode $modes {
        set ::env(FLAT_MODE) $mode
        set status [catch {exec [info nameofexecutable] -no_splash -exit [info script] \
                               > $out_dir/$mode.log 2>@1} message]
        unset ::env(FLAT_MODE)
        set log [open $out_dir/$mode.log]
        foreach line [split [read $log] \n] {
            if {[regexp {^(ok|FAIL) } $line]} {
                puts $line
            }
        }
        close $log
        if {$status} {
            puts "FAIL $mode session: exit [lindex $::errorCode 2], see $out_dir/$mode.log"
            set failed 1
        }
    }
    exit $failed
}

set mode $::env(FLAT_MODE)
set failures 0
proc verdict {item passed detail} {
    puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

# inputs
set netlists [list $top_final.v $slice_final.v]
set parasitics [list $top_final.spef $slice_final.spef]
foreach file [concat $netlists $parasitics] {
    if {![file readable $file]} {
        puts "FAIL $mode inputs: $file can't be read"
        exit 1
    }
}

# kit and macro views at each corner; the slice is read as its netlist, so
# its own timing views stay out
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the standard cells' Liberty of another kit release, for the ECO
set cell_lib_dir [expr {[info exists ::env(KIT_LIB_DIR)] ? $::env(KIT_LIB_DIR) : $lib_dir}]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $cell_lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $cell_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

foreach netlist $netlists {
    read_verilog $netlist
}
link_design zmc_top

# Parasitics: the top's, then the slice's under each instance. The kit has
# one set of extraction rules, so one reading serves both corners.
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == zmc_slice" *] {get_full_name $cell}]]
verdict "$mode slices" [expr {[llength $slices] == 8}] "[llength $slices] slice instances linked to their netlist"
read_spef $top_final.spef
foreach slice $slices {
    read_spef -path $slice $slice_final.spef
}
# Outputs left open (spare sum outputs, unread macro bits) have no net and so
# no parasitics; every driver of a net with a load must have them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
    }
}
verdict "$mode parasitics" [expr {[llength $missing] == 0}] "[llength $missing] loaded nets without parasitics [lrange $missing 0 3]"

set ::clock_tree_built 1
read_sdc constraints/zmc_top_$mode.sdc
set_propagated_clock [all_clocks]

# whole design: setup at the slow corner, hold at the fast one
proc path_slacks {corner side args} {
    lmap path [find_timing_paths -scenes $corner -path_delay $side -endpoint_path_count 1 {*}$args] {
        get_property $path slack
    }
}

set report $out_dir/$mode.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
foreach {corner side} {slow max fast min} {
    set slack [tcl::mathfunc::min {*}[path_slacks $corner $side -group_path_count 1]]
    set total [tcl::mathop::+ 0.0 {*}[path_slacks $corner $side -group_path_count 1000000 -slack_max 0]]
    verdict "$mode $corner [expr {$side eq "max" ? "setup" : "hold"}]" [expr {$slack >= 0}] \
        [format "worst %.1f ps, total %.1f ps" $slack $total]
}

# Across the boundary: into the slices' input pins (spine to slice) and out
# of their output pins (slice to spine), hold at the fast corner and setup
# at the slow one
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[regsub {^.*/} [get_full_name $pin] {}] eq "clk_core"} continue
        if {[get_property $pin direction] eq "input"} {
            lappend slice_inputs $pin
        } else {
            lappend slice_outputs $pin
        }
    }
}
foreach {name pins} [list "spine to slice" $slice_inputs "slice to spine" $slice_outputs] {
    foreach {corner side} {fast min slow max} {
        set paths [find_timing_paths -scenes $corner -path_delay $side -through $pins -group_path_count 1 \
                       -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            verdict "$mode $name [expr {$side eq "max" ? "setup" : "hold"}]" 0 "no path through [llength $pins] pins"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        verdict "$mode $name [expr {$side eq "max" ? "setup" : "hold"}]" [expr {$slack >= 0}] \
            [format "worst %.1f ps at %s (%s)" $slack [get_full_name [get_property $path endpoint]] $corner]
        report_checks -scenes $corner -path_delay $side -through $pins -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 >> $report
    }
}

if {$failures > 0} {
    exit 1
}
