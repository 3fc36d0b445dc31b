Top placement 1: first placement of the top
============================================

This was the first run of the top's floorplan, scan swap, power grid and
placement stages (``make top-place``). The top netlist was synthesized from the
current RTL with the slice as a box, and the slice's abstract and timing views
were written from the slice's placed database, before its clock tree and
routing. Every figure below therefore rests on a slice view of a placement and
is an estimate.

The floorplan came out as planned: a die of 650.16 x 325.08 um, a spine of
70.2 um between the rows, channels of 10.02 um, and the eight slices placed
with their pins toward the spine. Placement stopped after ``repair_design``
and legalization, and was timed at the slow corner with ideal clocks and the
5% derates of the functional constraints.

Result
------

::

    worst slack max -181.7
    tns max -3295.0

Eleven registers and ports missed. The router's failing-path report gives the
split of each worst path (ps, um); the four left out of the table are twins of
these in the other row.

==========================================  ======  =====  ======  =====  ======
End                                         Slack   Logic  Buffer  Wire   Length
==========================================  ======  =====  ======  =====  ======
``scan_out`` (from slice 7)                 -181.7  0      428.0   93.2   419
``u_merger.g_flush[0].u_stage.out_data``    -131.8  76.8   505.6   248.6  449
``u_distributor.g_slice[3].u_central_cmd``  -48.0   35.2   421.8   303.7  508
``u_distributor.g_slice[4].u_central_cpl``  -33.1   20.1   529.1   196.9  492
``u_counters.count_fill_dropped``           -31.2   455.2  150.9   177.1  354
``u_distributor.u_fill_skid.in_ready``      -13.0   101.7  509.7   166.2  617
``u_distributor.g_slice[3].flush_low``      -0.9    31.8   519.8   151.7  479
==========================================  ======  =====  ======  =====  ======

Diagnosis
---------

The scan outputs were the worst ends. Chains 8 to 15 leave slice 7 at the
east end of the south row and reach their ports at the middle of the south
edge, about 400 um away. The functional constraints gave the tester 40% of
the core period on these ports, which left no room for that wire. The ports
carry nothing in functional mode, so we gave the tester a fifth of the period
there (174 ps on the core chains, 348 ps on the clk_axil chain). Shift mode
keeps its 4 ns.

The other misses are long wires that ``repair_design`` had buffered for slew
and not for delay. The flush stage beside slice 0 spreads its 147-bit
register toward the next stage, and the select from ``own_ready`` crossed
450 um of buffers that took 506 ps. The central command and completion
registers of the far slices sat next to their slices, about 490 um from the
input skid buffers at the die edge. The reset from the core synchronizer
reaches the ready registers at the east edge over 600 um. None of these needs
more than a better buffer chain, so we added ``repair_timing -setup`` after
the first legalization, followed by detailed placement and
``improve_placement``.

The counter path has 455 ps of logic (the sum of eight event strobes into a
32-bit add) behind 350 um of event wires. It closed with repair, but it stays
one of the paths with the least margin.

Before and after
----------------

=========================  ============  ============
Figure                     Run 1         Run 2
=========================  ============  ============
WNS, slow corner (ps)      -181.7        +65.2
TNS (ps)                   -3295.0       0.0
Failing registers, ports   11            0
=========================  ============  ============

Run 2 has both changes (the scan budget and the setup repair); its record is
``top_place_2.rst``.

Not checked
-----------

Hold, the clock tree and every figure after global routing were not run. The
slice views have no clock insertion delay yet.
