Flat timing 1: the routed top with its eight routed slices
===========================================================

``flow/checks/flat_timing.tcl`` times the top across the hierarchy in the
static timing analyzer: the top's routed netlist with the slice's routed
netlist linked under every slice instance, the top's parasitics, and the
slice's parasitics read under each instance (``read_spef -path``). Each mode
runs in a session of its own with its own constraints, at the slow corner
for setup and the fast corner for hold, and the script also reports the
worst paths into the slices' input pins and out of their output pins. Any
miss or unreadable input makes it exit with 1.

The first version read every parasitics file once for each corner. The
timer kept only the last file it read for a corner, and 229,394 drivers had
no parasitics, all but those of the last slice. The kit has one set of
extraction rules, so each file is now read once and serves both corners,
and the script fails if a driver of a loaded net has none.

Results
-------

The routed top of ``top_route_2.rst`` with the slice as it was routed
then::

    ok   func parasitics                    0 loaded nets without parasitics
    ok   func slow setup                    worst 15.0 ps, total 0.0 ps
    ok   func fast hold                     worst 7.5 ps, total 0.0 ps
    ok   func spine to slice hold           worst 36.4 ps at u_slice1/u_ingress.fill_beat1_q[63]$_DFF_P_/D (fast)
    ok   func spine to slice setup          worst 147.0 ps at u_slice6/u_map_cache.lru_ages[57][1]$_DFFE_PP_/SI (slow)
    ok   func slice to spine hold           worst 26.5 ps at u_merger.g_append[5].u_spine_aresp.out_data[75]$_DFF_P_/D (fast)
    ok   func slice to spine setup          worst 77.2 ps at u_merger.g_lookup[2].u_stage.out_data[49]$_DFF_P_/D (slow)
    ok   shift slow setup                   worst 727.1 ps, total 0.0 ps
    ok   shift fast hold                    worst 14.4 ps, total 0.0 ps
    ok   shift spine to slice hold          worst 45.6 ps at u_slice3/u_ingress.reset_n$_DFF_P_/D (fast)
    ok   shift slice to spine hold          worst 50.5 ps at u_distributor.g_slice[1].u_spine_cmd.full$_DFFE_PP_/D (fast)

=====================================  ==============  ==============
Figure (ps)                            Functional      Shift
=====================================  ==============  ==============
Setup, slow, whole design              +15.0           +727.1
Hold, fast, whole design               +7.5            +14.4
Hold into the slices, fast             +36.4           +45.6
Hold out of the slices, fast           +26.5           +50.5
Setup into the slices, slow            +147.0          +9,384.9
Setup out of the slices, slow          +77.2           +9,447.2
=====================================  ==============  ==============

The whole design's worst setup (+15.0 ps, from a zone-state macro in every
slice) and hold (+7.5 ps, into a data macro's inputs) lie inside the slices.
The slice's own routed run reads +14.5 ps and +9.5 ps, so hold inside a
slice reads 2 ps worse in flat timing, which the slice's 10 ps repair margin
covers. Across the boundary, hold at the fast corner keeps 26.5 ps or more
in both directions with no hold buffer on the way into a slice
(``top_cts_2.rst``), which covers design review finding R9.

Each mode took about 14 minutes on one thread.

Bad input
---------

With the top's parasitics file missing, both sessions stopped at once and
the script exited with 1::

    FAIL shift inputs: build/top_flow/bad/flat/6_final.spef can't be read
    FAIL shift session: exit 1, see build/top_flow/bad/flat_out/shift.log

Not checked
-----------

The slice's netlist and parasitics came from a later route of the slice
than the views that the top's tree was balanced to. The run should be
repeated when both levels are final. The typical corner was not timed.
