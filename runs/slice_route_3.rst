Slice route 3: the core resized to the utilization target
=========================================================

The slice signed off on the layout of 7695048 filled only 57.2% of its rows against the 62% target. The core had been sized at about
54% from the synthesized netlist, and the clock tree and repair added less
than that margin allowed. We resized it from the routed figures: macros,
halos and pin-access gaps keep their area whatever the core's size, so a
narrower and lower core takes the difference from the rows alone. All runs
below are on the frozen RTL with the same scripts but the outline.

First try: 630 router violations at the register files
--------------------------------------------------------

With 2,478 sites by 396 rows (133.81 x 106.92 um) the slice placed and
routed, but detailed routing ended with 630 violations, nearly all on M4 at
the pin edges of the two zone-state register files::

    Violations left: 277 Metal Spacing on M4, 105 Lef58SpacingEndOfLine on M4,
      102 Lef58EolKeepOut on M4, 78 Short on M4, 53 Corner Spacing on M4, ...
      19 at ( 76.29 51.84 ) - ( 76.31 53.16 ): pins or wires hemmed in by
      obstructions or supply wires

The pair is centred on the core, so a narrower core moved it 1.1 um west
against the slice's M5 straps, which repeat every 2.7 um over the whole core
and connect to the macros' own M4 rails. The same pair 1.1 um east, where the
first core had put it, routed clean. The floorplan now puts the pair's centre
on the same phase of the strap pitch as the first core did, nearest the
middle of the core.

Fitting the width
-----------------

=====================  ==========  ==========  ==========  ==========
                       7695048     2,478 sites 2,458 sites 2,468 sites
=====================  ==========  ==========  ==========  ==========
core (um)              136.08 x    133.81 x    132.73 x    133.27 x
                       108.54      106.92      106.92      106.92
rows (um2)             6,624       6,159       6,043       6,101
cells and taps (um2)   3,789       3,767       3,776       3,753
utilization            57.2%       61.2%       62.5%       61.5%
router violations      0           0           0           0
setup, flow, SS (ps)               +38.8                   +29.1
hold, flow, FF (ps)                +6.7                    +9.0
=====================  ==========  ==========  ==========  ==========

Columns two to four are with the register files on the strap phase. At
2,458 sites the floorplan check failed (62.5%, over the target), so the core
stays at 2,468 sites by 396 rows, 133.272 x 106.92 um, and the slice die is
135.432 x 109.08 um. The rows lose more than the width alone suggests,
because tapcell cuts them around the halos in whole sites.

The top follows: its die becomes 598.32 x 299.16 um with channels of
10.008 um (``top_route_3.rst``).
