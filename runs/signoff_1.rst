Sign-off 1: both levels routed, slice signed off
================================================

We ran the sign-off command on both routed levels, then the project's own
checks. The slice gives SIGNOFF PASS. The top passes every check it can run
but one, which passed after a rerun of the slice, and its power and drop
checks cannot run.

What was run
------------

================================  ======================  ======================
run                               layout of               result
================================  ======================  ======================
slice, whole (build/signoff)      7695048, RTL f3c785c    SIGNOFF PASS, recorded
top, whole (build/signoff)        4d78d1b                 26 passed, levels
                                                          failed, power and ir
                                                          open
slice, whole, again               4d78d1b                 SIGNOFF PASS, recorded
top, levels alone                 4d78d1b                 PASS
flat-timing, scan-slice,          4d78d1b                 all pass
scan-top, slvt, four-state
idle-power (block)                4d78d1b                 4.2%, pass
top-power (stand-in)              4d78d1b (layout of      drop 4.16%, miss
                                  04:54)
================================  ======================  ======================

``make signoff`` runs all of these in one call. It was run in pieces here,
because the first full top run failed on the slice's GDS path and the power
windows were added between runs.

Failures met on the way and their fixes
---------------------------------------

The first slice run failed gatesim on the final netlist, run resets::

    fail final/test=resets: fails from seed1, seed2, seed3, ones: host_resp with
         tag ceea that no pending command has

In a stitched netlist every flop shifts during the bench's scan shift, and
the shift also writes the macros at random. The bench now holds output
readies low and checks nothing from the start of a shift until both resets
end, and forgets every zone's generation. The run then passed from all four
starts.

With the power window on the full-load phase the slice's drop rose from
0.77% (whole workload) to 1.37% on VDD and 1.41% on VSS, at a tag macro::

    fail drop/VDD: 1.3656 % (at most 1), 9.56 mV at u_map_cache.u_tag_ram2.u_mem

M5 straps every 2.7 um instead of 5.4 um brought it to 0.87%.

The first top run failed the equivalence checks on 16 slice scan inputs,
because the chains entered the slices from spine flops. The chains now run
through the slices first (runs/top_scan_order_1.rst). A later routed top
missed setup by 130 ps on the fill beat select, which the beat register of
4d78d1b removed.

The top's power check stops on the specification's limits::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout,
               with a power above zero

The SRAMs are macros of the slice, not of the top. Both rows stood open, and
``make top-power`` stood in (runs/top_power_1.rst). The rows were first
listed as a fault of the sign-off command. The fault lay in the top limits,
which gave the SRAMs' power to a level that holds none of them. The corrected
limits leave the SRAM powers to each slice's own run, and the rows are gone
from ``signoff/pending``.

Figures
-------

=======================  ==========  ==========
figure                   slice       top
=======================  ==========  ==========
setup slack, SS          +16.2 ps    +38.1 ps
hold slack, FF           +2.9 ps     +9.3 ps
clock skew               21.2 ps     23.9 ps
clock slew, TT           32.2 ps     32.7 ps
static drop              0.87%       open
power, full load         59.1 mW     open
synthesized cells        21,435      23,997
placed cells             25,316      45,168
coverage, lines          100%        100%
mutants                  30 and 17   29 and 19
=======================  ==========  ==========

After the top's grid change (ce6940a, runs/top_power_2.rst) the whole top run
was repeated on the new layout. It gives SIGNOFF OPEN: 27 checks pass,
levels included, and only power and ir stay open. Setup slack is +35.1 ps
at SS and hold +4.7 ps at FF, with 44,113 placed cells
(runs/signoff_zmc_top.txt).

Not run: the kit update's ECO.
