Slice placement 4: second synthesis, core resized
=================================================

Synthesis of the slice was redone on newer RTL: 21,652 cells, the same 4,575
flops, and 3,060 um2 of cells where the first netlist had 2,625. In the core of
runs 2 and 3 (132.52 x 105.30 um) the cells and taps filled 61.1% of the rows
at placement, which leaves no room for the clock tree and hold repair under
the 62% target.

The core grew to 136.08 x 108.54 um (die 138.24 x 110.70 um), which keeps it
about 27 um wider than tall. The macros keep their places against the west,
south and east edges, the register files stay at the middle and the ports at
the middle of the north edge (37.2 to 101.0 um).

====================  ==================  ==================
                      132.52 x 105.30 um  136.08 x 108.54 um
====================  ==================  ==================
rows                  5,872 um2           6,689 um2
cells and taps        3,587 um2           3,596 um2
utilization           61.1%               53.8%
WNS as placed         -17.2 ps            +14.4 ps
TNS as placed         -169.5 ps           0.0 ps
WNS after repair      +34.1 ps            +36.1 ps
hold, ideal clocks    -9.6 ps             -10.4 ps
====================  ==================  ==================

The flush credit loop of run 2 is gone from the list. The tightest paths as
placed are the contiguity scan into the reservation count, the window check
into the tag macros and the zone checks into the refused-zone record::

    u_window.gap_upper -> u_zone_state.z3_reservation       14.4  18 gates  596 ps logic   44 um
    u_window.u_window_ram0 -> u_map_cache.g_tag[1] addr_in  14.6  16 gates  373 ps logic  200 um
    u_ingress.s1_slot -> u_zone_state.z2_refused            16.1  15 gates  463 ps logic   32 um
    flush_ready -> u_flush_queue.flush_data                 20.0   9 gates  273 ps logic   91 um

A global route of the repaired placement, outside the flow, used 19.2% of the
resources with no overflow and read WNS +34.6 ps. The floorplan check passed
all its items, and an early sign-off run on the placed DEF passed lock,
placement (taps), exceptions, constrained and sdc in both modes.

Not run: hold repair, the clock tree, routing, and any timing of the shift
mode beyond the scan-input paths that the functional mode also times.
