Top routing 1: first detailed route of the top
================================================

This was the first run of ``flow/top/route.tcl``, on the clock tree of
``top_cts_1.rst``. The stage routes globally with the signal layers' capacity
cut by a quarter, stops on any overflow, repairs slew, setup and hold on the
global routes, routes again, checks antennas, routes in detail up to M7,
fills the rows and writes the database, DEF and netlist before extraction.

It routed clean: the global route ended with no overflow, the detailed route
with no violation, no net was left open and no antenna rule was broken. The
extracted timing::

    worst slack max 33.2
    tns max 0.0
    worst slack min 5.0
    tns min 0.0

Diagnosis
---------

Two things stood out. Hold repair on the global routes added 2,706 cells
more, for only about 340 ends that had less than the 10 ps margin (16 of
them below zero). On the global routes the spine registers spread over 40.4
ps at the slow corner, against 19.5 ps on estimated wires. The worst end was
a scan input between neighbouring flops under different clock gates
(``u_merger.g_flush[1].u_stage.out_data[91]``, -13.4 ps), and 132 of the
ends were spine hop registers. The second point is that 5 ps of the hold
margin went between the global routes and extraction.

========================================  =====================
Hold buffers in the routed netlist        6,368
Setup, slow corner, extracted (ps)        +33.2
Hold, fast corner, extracted (ps)         +5.0
Router violations                         0
Unrouted nets                             0
========================================  =====================

Spine cut and congestion
------------------------

1,331 nets crossed the die's middle line in the placement (review finding
R7 planned about 1,100). On the global routes, the spine's middle cut used
22% of the M2 tracks, 40% of M4 and 36% of M6 (427, 590 and 393 nets of
1,950, 1,462 and 1,096 tracks).

Fix
---

The chains were stitched by clock gate (``top_place_4.rst``,
``top_cts_2.rst``). The hold margin stays at 10 ps.

Not checked
-----------

The database of this run was not kept, so its cell count and area are not
given. Flat timing across the slices was not run on it.
