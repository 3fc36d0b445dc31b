Top route 3: the smaller die, port pins off the straps, and the drop
=====================================================================

The resized slice (``slice_route_3.rst``) makes the top's die 598.32 x
299.16 um with channels of 10.008 um, from the same floorplan rules. The same
runs took the top's grid through three changes aimed at its static drop,
which stood at 2.33% against the top's 2.0% share (``top_power_2.rst``).

Port pins under the straps
--------------------------

The first route on the smaller die stopped in detailed routing::

    [ERROR DRT-0073] No access point for PIN/rdp_lkp_data[36]. 8 pins have
    none. Fixed metal, fill, blockages, neighbours or the die's edge shut
    them in.

The read path's pins sit on the north edge over the middle channel, on M5
and M7, and eight M7 pins now lay under two VSS straps of M7 that run to the
die's edge. On the old die the straps had missed them by chance. The north
and south pins now go on M5 alone, one a track, with the M5 straps' tracks
excluded from pin placement. Excluding the M7 straps instead left no stretch
long enough for the 96 pins of ``rdp_res_data`` in order. The M5, M6 and M7
strap settings moved into the top's configuration, read by both the
floorplan and the power grid.

The drop
--------

Each step was judged with ``make top-power`` on a routed top. Column two is
on the old die, in a separate build folder, to see the slices' M7 straps
alone.

==============================  ==========  ==========  ==========  ==========
                                top_power_2 M7 over     smaller die M8 and M9
                                (604.8 um)  slices      (598.32 um) every 6 um
==============================  ==========  ==========  ==========  ==========
M7 pairs over a slice           every 5.4   every 2.7   every 2.7   every 2.7
M8 and M9 straps (2.0 um)       every 8     every 8     every 8     every 6
drop on VDD (mV)                16.33                   12.05       9.15
drop on VSS (mV)                15.70                   14.89       11.63
top drop, worst rail            2.33%       2.06%       2.13%       1.66%
feed points a rail              432         432         432         576
==============================  ==========  ==========  ==========  ==========

The worst points stay at the slices' supply terminals (u_slice0 on VDD,
u_slice7 on VSS), with the worst standard cell at 5.8 mV. The wide straps of
M8 and M9 need 1.0 um of spacing by the kit's rules, so a 2.0 um pair fits in
6 um, and more straps sit under each bump's pad. With the slice's 0.87% from
its own sign-off the block's drop is 2.53% against 3%.

Timing on the final top
-----------------------

On the final layout (M8 and M9 every 6 um) the flow's extracted timing is
setup +34.9 ps at SS and hold +10.0 ps at FF (``reports/final_timing.rpt``).
On the smaller die before the M8 and M9 change it was +10.7 ps and +1.7 ps,
and there ``make flat-timing`` passed in both modes (func setup +23.1 ps,
hold +1.2 ps), as did equivalence, the scan shift through all 17 chains and
the SLVT count (slice 5.3%, top 9.3%). Run again on the final layout, all
passed: flat timing func setup +26.0 ps and hold +6.9 ps, equivalence, the
scan shift through all 17 chains, and SLVT shares of 5.3% and 8.8%.

Not run on this layout: the top's whole sign-off. Its last whole run is on
the layout of ce6940a, on the old die.
