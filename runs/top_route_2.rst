Top routing 2: routed top, spine cut and congestion
====================================================

This run routed the clock tree of ``top_cts_2.rst`` (scan chains by clock
gate) with the same routing script as run 1. The slice's views were those of
its routed database; the slice has been routed again since, so the balance
of its clock pins below rests on the insertion delay of that earlier view.

Results
-------

It routed clean again: no overflow on the global routes, no router
violation, no antenna violation and no open net. The extracted timing::

    worst slack max 44.6
    tns max 0.0
    worst slack min 9.4
    tns min 0.0

No net broke a slew, capacitance or fanout limit.

=============================  ============  ============
Figure                         Run 1         Run 2
=============================  ============  ============
Setup, slow (ps)               +33.2         +44.6
Hold, fast (ps)                +5.0          +9.4
Hold cells, tree + routes      3,586 + 2,706 2,256 + 1,106
Hold buffers in the netlist    6,368         3,502
Router violations              0             0
Standard cells                               49,555
Cell area (um2)                              7,422
SLVT share                                   8.4%
=============================  ============  ============

The routing stage adds 12,600 cells to the tree's 36,963, nearly all of them
buffers that slew repair puts on the spine's long wires once they are routed
globally. Global routing and the detailed route took under a minute.

Clock figures after extraction (``reports/final_clock_core.rpt``,
``final_clock_axil.rpt``, ``final_slice_clock.rpt``):

========================================  ==============  ==============
Figure                                    Slow            Fast
========================================  ==============  ==============
``clk_core`` spine registers, mean (ps)   462.3           277.3
Spread of the spine registers (ps)        18.5            15.2
``clk_axil`` registers, mean (ps)         444.6           272.8
Slice insertion delay, view (ps)          192.4           115.9
Slice pins against their target (ps)      +4.0 to +8.6    +9.9 to +15.5
========================================  ==============  ==============

Every slice's registers are therefore clocked 4 to 16 ps after the spine's,
against about 120 ps (fast) before them had the trunk been balanced to the
slice pins (design review finding R9).

Spine cut
---------

Counted on the placement (``reports/spine_cut.txt``), 1,322 signal nets have
pins on both sides of the die's middle line, against the plan's 1,100
(review finding R7). The largest groups are the flush row stages (297), the
fill page from the east port (263), the lookup-result row stages (179) and
the append responses of slices 2, 3, 6 and 7 (4 x 45). The excess over the
plan is mostly the fill page, which crosses as a whole 288-bit page and is
split into beats only beside each slice.

On the global routes (``reports/spine_cut_route.txt``), the nets that cross
the middle line between the slice rows take these shares of the spine's
70.2 um of horizontal tracks:

=====  ======  =======  =====
Layer  Nets    Tracks   Share
=====  ======  =======  =====
M2     452     1,950    23%
M4     562     1,462    38%
M6     379     1,096    35%
=====  ======  =======  =====

The plan estimated 45% of the M4 and M6 tracks.

Congestion
----------

The global route ended without overflow. With a quarter of each signal
layer's capacity held back for detailed routing, 36 gcell edges went one
track over that reduced capacity, all with free tracks left; they lie along
the pin rows of slices 4 and 5 (x 119 to 207 um, y 116.9 to 122.0 um). After
repair and the second global route there were 53. The picture
(``build/zmc_top/final.png``) shows the spine filled from end to end, the
read-path wires coming down the middle channel and the clock trunk coming up
it from the south edge.

GDS
---

``flow/top/gds.py`` streamed the routed DEF with the kit's cell layouts and
copied the slice's own GDS into the eight slice cells, the north row mirrored
(MX)::

    gds: build/zmc_top/6_final.gds, 214 cell masters, 8 of zmc_slice from build/zmc_slice/6_final.gds, 15189171 via shapes

Not checked
-----------

The static drop, DRC and LVS of the merged GDS and a sign-off run were not
made. The slice's GDS that was merged is older than the slice's latest
routed DEF, and the top was built on the slice views from before that
route, so the top has to be rebuilt once the slice is final. Flat timing of
this database is in ``top_flat_1.rst``.
