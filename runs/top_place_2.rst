Top placement 2: setup repair at placement, spine cut
======================================================

This run followed ``top_place_1.rst`` with two changes: the functional
constraints give the tester a fifth of the period on the scan ports, and the
placement stage runs ``repair_timing -setup`` after the first legalization.
The netlist and the slice views were the same as in run 1 (a slice view of
the slice's placement, so every figure here is an estimate).

Floorplan
---------

==========================  ==============================================
Item                        Value
==========================  ==============================================
Die                         650.16 x 325.08 um, core 1.08 um inside it
Slice                       152.172 x 122.04 um (from its abstract)
Spine                       70.2 um, y 127.44 to 197.64
Channels                    10.02 um, middle channel x 320.076 to 330.096
Margins                     5.4 um north and south, 5.712 west, 5.700 east
North row (slices 0 to 3)   MX, x 5.712, 167.904, 330.096, 492.288, y 197.64
South row (slices 4 to 7)   R0, same x, y 5.4
Rows                        4,876 row pieces, 55,854 um2
==========================  ==============================================

Timing at placement
-------------------

Slow corner, ideal clocks, 5% derates::

    worst slack max 65.2
    tns max 0.0

The ends with the least slack, and what their time goes to:

=======  =============================================  ============================================
Slack    Path                                           Cause
=======  =============================================  ============================================
65.2     ``u_merger.g_append[4].u_spine_aresp`` to      676 ps of logic: the LBA add
         ``u_merger.u_host_resp.out_data``              (zone shifted plus offset) and the
                                                        eight-way merge in one cycle
74.2     ``fbe_cpl_data`` to ``u_cpl_skid.out_data``    470 ps outside, input buffer and skid
84.6     ``u_counters.lookup_miss`` to                  sum of eight event strobes into a
         ``count_lookup_miss``                          32-bit add
85.0     slice 7 ``scan_out`` to its port               400 um from the row end to the south
                                                        edge
86.2     ``u_rdp_res.out_data`` to ``rdp_res_data``     390 ps outside, output buffer
=======  =============================================  ============================================

The append merge is the path with the least margin and the first one to
pipeline if the clock tree takes more than it leaves. The append latency has
one edge to spare against its limit of 9.

The repair resized about 10,000 cells and added 8 buffers. The placed top has
37,520 standard cells (6,217 um2) besides 14,264 taps and end caps, 10,366 of
them buffers, and 5.4% of the cells are SLVT.

Spine cut
---------

1,323 signal nets cross the vertical line at the middle of the die, where the
architecture plan (Floorplan) estimated about 1,100. The placement stage
writes the count by source to ``build/zmc_top/reports/spine_cut.txt``:

======  =====================================================================
Nets    Source
======  =====================================================================
265     fill skid at the east port, whole 288-bit pages to the west slices
264     flush row stages of both rows, toward the east port
167     lookup-result row stages of the west halves, toward the centre
179     append responses of slices 2, 3, 6 and 7, toward the west port
145     command, completion and lookup skids
134     gates between these (mostly the append merge)
169     configuration, scan, events and the rest
======  =====================================================================

The excess over the plan is mostly the fill page, which crosses as a whole
288-bit page and is split into its two beats only beside each slice. Split at
the east end, it would cross as 144 bits and save about 130 wires.

A trial global route of this placement (no stage script yet) ended with no
overflow. Across the middle line inside the spine it used 589 of 1,462 M4
tracks (40%) and 406 of 1,097 M6 tracks (37%). Its tightest spot, at the pins
of slice 0 (115.1, 197.2 um), reached 117% of what detailed routing can fill,
and 0.4% of the die lay above 100%. With parasitics from the global routes
the worst slack was +20.9 ps.

Picture: ``build/zmc_top/place.png``.

Not checked
-----------

Hold, the clock tree and detailed routing were not run, and the static drop
was not computed. The slice views have no clock insertion delay yet, so the
trunk's balance to the slice registers is untried.
