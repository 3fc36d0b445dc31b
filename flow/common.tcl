# Kit views, corners and parasitics for every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_suffixes {R L SL}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

if {[info exists ::views_only] && $::views_only} {
    return
}

# Timing views, slow corner for setup and fast corner for hold. The kit's cells
# come first because the first library sets the units (ps, fF). The macros
# have a typical view only, which serves every corner.
set corner_files {slow SS fast FF}

# A block's timing view is written in a session with its corner alone, because
# with several loaded every view takes the slow corner's clock-to-output.
if {[info exists ::single_corner]} {
    set corner_files [dict create $::single_corner [dict get {slow SS fast FF typical TT} $::single_corner]]
}
define_corners {*}[dict keys $corner_files]
dict for {corner tag} $corner_files {
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# Cells that repair must not add. Fractional drives are left out as the kit's
# own flow does. Plain flops are swapped for scan flops after the floorplan, so
# flops without a scan twin of the same polarity stay out, and so do latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL*}

# tool hooks
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
    source $::env(FLOW_TOOL_HOOKS)
}

proc run_hook {point} {
    if {[llength [info procs ::hook_$point]]} {
        ::hook_$point
    }
}

# Options of the router's own that a hook adds to a command, or none
proc hook_options {command} {
    if {[llength [info procs ::options_$command]]} {
        return [::options_$command]
    }
    return {}
}

# Settings that need a design, once it is read
proc setup_design {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M4-M6
    run_hook after_read
}

# Clock arrivals by scene, each the mean of early and late as the port
# budgets take them: the spread over the registers, and each clock gate and
# macro against the registers' mean.
proc report_clock_arrivals {clock scenes file} {
    set out [open $file w]
    foreach scene $scenes {
        set registers {}
        set others {}
        foreach pin [all_registers -clock_pins] {
            with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $early eq "---"} continue
            set arrival [expr {($early + $late) / 2.0}]
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(DFF|SDF)} $master]} {
                lappend registers $arrival
            } else {
                lappend others [list [get_full_name $pin] $master $arrival]
            }
        }
        foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
            set pin [get_pins [get_full_name $gate]/CLK]
            with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
            if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                lappend others [list [get_full_name $pin] [get_property $gate ref_name] [expr {($early + $late) / 2.0}]]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set least [tcl::mathfunc::min {*}$registers]
        set most [tcl::mathfunc::max {*}$registers]
        puts $out [format "%s %s: %d registers, arrival mean %.1f ps, from %.1f to %.1f ps, spread %.1f ps" \
            $clock $scene [llength $registers] $mean $least $most [expr {$most - $least}]]
        foreach entry [lsort -index 0 $others] {
            lassign $entry name master arrival
            puts $out [format "  %-50s %-22s %6.1f ps  %+6.1f ps from the mean" $name $master $arrival [expr {$arrival - $mean}]]
        }
    }
    close $out
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Worst slack of a scene's endpoints, for the route summaries
proc worst_slack_of {scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format end -digits 1}
    set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    tcl::mathfunc::min {*}$slacks
}
