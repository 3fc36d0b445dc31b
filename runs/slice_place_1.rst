Slice placement 1: the first-estimate core
==========================================

We placed the first synthesized slice (19,938 cells, 4,575 flops, 2,625 um2
of cells) in the plan's first-estimate core of 150.01 x 119.88 um. All flops
were swapped to scan flops after the floorplan and stitched into eight chains
of 571 and 572 flops after global placement. Timing is at the slow corner with
5% derates, 26 ps of setup uncertainty and ideal clocks. No setup repair ran
after placement in this run.

The core was far too large. The cells and taps filled 32.6% of the rows, and
the floorplan check failed the database on utilization::

    FAIL utilization  32.6% (3248 um2 of cells and taps over 9965 um2 of rows
                      in 17983 um2 of core; target 62%)

The worst paths crossed the slice. The window's scan register drove the
reservation count of the zone state and the pin flags of the map cache
(-46.8 ps, 150 ps of it in wires), and the window macros' read data reached the
tag macros' address pins 198 um away (-20.5 ps)::

    u_window.gap_lower -> u_zone_state.z3_reservation        -46.8  19 gates  38 um
    u_window.gap_lower -> u_map_cache.m3_pin                 -30.9  17 gates  64 um
    u_window.u_window_ram0 -> u_map_cache.g_tag[3] addr_in   -20.5  16 gates 199 um
    u_map_cache.u_data_ram1 -> u_egress.lres_data            -19.9  18 gates 153 um

The core was then sized from the measured area. At 55% of the rows at
placement the clock tree and repair leave room up to about 62%, which gives
about 5,900 um2 of rows. A core of 132.52 x 105.30 um keeps the slice about
27 um wider than tall, so that four slices, three 10 um channels, two rows and
a 70 um spine still make a 2:1 die. At that height four tag macros no longer
stack above the data pair, so they stand in two columns of two, the outer
column facing the inner one across a 4 um pin-access gap.

=================  ==================  ====================
                   first estimate      resized (run 2)
=================  ==================  ====================
core               150.01 x 119.88 um  132.52 x 105.30 um
rows               9,965 um2           5,872 um2
utilization        32.6%               55.2%
WNS / TNS          -46.8 / -554.5 ps   -32.4 / -201.7 ps
=================  ==================  ====================

The floorplan check was also run on a copy of the placed database with three
faults put in by hand: the outer window macro moved 2 um toward the inner one,
one scan input cut and the ``busy`` port moved to the south edge. It failed on
each of them::

    FAIL macro.pin_gap  u_window.u_window_ram0.u_mem pin edge faces 3 um of core
    FAIL ports.side     1 pins off the north edge or off their layer {busy at 60.00 0.00 on M5}
    FAIL scan.chains    lengths 571 563 572 572 572 572 572 572, 9 flops off every chain

Global routing, hold and the shift mode were not looked at in this run.
