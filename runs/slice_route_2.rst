Slice route 2: port buffers, routed views and sign-off timing
=============================================================

With the tag macros apart and fill in every Vt, the slice routed with no
overflow, no router violation and no unrouted net. Sign-off's timing and
electrical checks were then run on the routed DEF and its GDS. Timing passed
in both modes at every corner, and electrical failed on one item::

    fail port_buffers: 44 ports meet logic with no buffer or pad between:
         aresp_ready, cfg_flush_high[0], cfg_flush_high[1], ... and 39 more

Inputs such as the configuration fields and the readies went straight into
gates, and some outputs shared their flop's net with logic. The placement
stage now puts a buffer on every port but the clock, right after the chains
are stitched. The scan enable is held by case analysis, so the automatic port
buffering leaves it out, and it gets its buffer by hand, kept from later
repair. The port buffers also lifted the worst hold before repair at the tree
from -58.6 ps to -26.5 ps, since every input now passes one cell.

Hold repair after global routing then put in 503 buffers for 38 ends, all of
which met hold already and lacked only part of the 10 ps margin. It now lifts
only the ends under the margin and pads none of the others: 37 buffers in that
step, 50 in the stage, with 9.5 ps of hold left at the fast corner.

The netlist was synthesized again between the two runs (4,602 flops before,
4,590 after), so the rows below compare two netlists as well.

===========================  ===================  ===================
                             before               after
===========================  ===================  ===================
ports with no buffer         44 (sign-off)        0
setup WNS, flow, slow        +11.1 ps             +14.5 ps
hold WNS, flow, fast         +8.9 ps              +9.5 ps
standard cells               24,764               24,840
cell area                                         3,686 um2
utilization, without fill    56.8%                56.5%
===========================  ===================  ===================

Flow against sign-off
---------------------

The flow reads its own extraction with the parasitics loaded for each corner.
Sign-off extracts afresh and times each mode and corner in a session of its
own. They agree within 6 ps:

=========================  ============  ============
                           flow          sign-off
=========================  ============  ============
setup, slow                +14.5 ps      +19.9 ps
setup, typical             (not loaded)  +136.3 ps
setup, fast                +181.8 ps     +181.9 ps
hold, slow                 +27.6 ps      +27.5 ps
hold, typical              (not loaded)  +17.5 ps
hold, fast                 +9.5 ps       +9.2 ps
mean register arrival, SS  191.3 ps      190.1 ps
mean register arrival, FF  110.7 ps      110.4 ps
=========================  ============  ============

The shift mode passed too, with the same hold (+9.2 ps at the fast corner,
on a scan input).

Clock and gating
----------------

After routing, the registers' arrivals (the mean of early and late) spread
over 12.5 ps at the slow corner and 11.0 ps at the fast one. Sign-off reads
7.7 ps of port skew at SS against its limit of 43.5 ps, and a clock slew of
24.6 ps at TT against 60 ps. The macros are clocked 2 to 18 ps after the
registers' mean at SS.

The root gate's enable meets its gating check at SS with 58.3 ps to spare
(review finding R10). The leaf gates of the boundary registers, whose
enables come from the input valids, have 108.8 to 195.6 ps.

The top balances its trunk to the slice's registers (review finding R9), so
it needs the insertion delay from the slice's clock pin with no driver in
front of it. The routed timing views give:

=========  ======================  ==================
corner     mean register arrival   spread
=========  ======================  ==================
slow       172.4 ps                12.6 ps
typical    128.1 ps                11.2 ps
fast       103.1 ps                11.0 ps
=========  ======================  ==================

Layout checks
-------------

Sign-off's placement, grid, routing, macros, clocks, drc and lvs checks
passed on the same DEF and GDS. Routing found no violation, open or short and
nothing above M6. The kit's DRC deck ran 258 rules on 36 of the die's 168
windows. Antennas are not applicable, since the kit has no antenna rules. The
routed netlist was proven equal to the RTL with the scan enable held low.

Not run: power and IR drop, the bench, coverage, mutants and the other
sign-off checks, and any timing of the slice inside the top. Every figure
that involves a macro rests on its typical-only view and is an estimate.
