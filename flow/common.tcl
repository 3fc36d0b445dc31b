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
# have a typical view only, which serves both corners.
set corner_files {slow SS fast FF}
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

# Settings that need a design, once it is read
proc setup_design {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M4-M6
    run_hook after_read
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
