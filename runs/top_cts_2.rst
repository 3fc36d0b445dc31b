Top clock tree 2: scan chains by clock gate
============================================

Run 1 (``top_cts_1.rst``) left 6,368 hold buffers in the routed top, 1,980
of them on scan inputs between neighbouring spine flops. The placement of
``top_place_4.rst`` stitches each chain gate by gate, so that consecutive
links mostly share a leaf of the tree, and makes the sixteen core chains
equal. The clock tree script was the same as in run 1 apart from net names
(a branch net named like its buffer made the parasitics reader take the
net's nodes for the buffer's pins).

Results
-------

Before repair at the fast corner, with estimated wires::

    run 1   worst slack min -60.8   tns min -26830.1
    run 2   worst slack min -35.3   tns min -13997.4

``reports/cts_slice_clock.rpt``::

    4 delay buffers at the trunk end, 2 in the slice branch
    slow: spine registers' mean arrival 492.1 ps, slice insertion delay 194.7 ps at 45.2 ps slew, pin target 297.4 ps
      u_slice0/clk_core   302.2 ps,  +4.8 ps from the target
      u_slice3/clk_core   295.7 ps,  -1.7 ps from the target
    fast: spine registers' mean arrival 297.4 ps, slice insertion delay 117.2 ps at 45.2 ps slew, pin target 180.2 ps
      u_slice0/clk_core   193.9 ps, +13.7 ps from the target
      u_slice3/clk_core   187.3 ps,  +7.1 ps from the target
    7 delay buffers at the clk_axil root
      slow: clk_axil -4.6 ps from clk_core at the crossing registers
      fast: clk_axil +5.9 ps from clk_core at the crossing registers

The padding balances the average of both corners, and the branch's buffers
scale a little less from slow to fast than the slice's own tree, so at the
fast corner every slice pin is 7 to 14 ps late against its target. That is
inside the skew that the tree builder keeps for the spine itself.

==================================  ============  ============
Figure                              Run 1         Run 2
==================================  ============  ============
Hold cells added at the tree        3,586         2,256
Hold cells added on global routes   2,706         1,106
Hold buffers in the routed netlist  6,368         3,502
of them into scan inputs            1,980         99
Spine registers, spread slow (ps)   19.5          13.2
Spine registers, spread fast (ps)   22.4          20.2
Setup after repair (ps)             +0.3          +30.2
Hold after repair (ps)              +10.0         +10.7
==================================  ============  ============

Where the 3,502 hold buffers of the routed top sit, traced back through
buffers to what drives them:

======  ==============================================================
Cells   Paths
======  ==============================================================
1,720   from input ports, 1,558 of them into the fill skid buffer
1,501   from spine registers to spine registers (functional)
99      into scan inputs
187     from slice outputs into the spine (merger and hop registers)
0       from the spine into slice inputs
======  ==============================================================

The spine-to-slice boundary, which design review finding R9 expected to
need six or more buffers on each of about 3,700 bits, takes none. The 187
cells on the way back out of the slices come from the 10 ps margin: flat
timing reads that direction with 26.5 ps of hold slack at the fast corner
(``top_flat_1.rst``). The input ports' share comes from the constraints:
their minimum delay of 0 is counted from the registers' mean arrival, and
the capture clock is late by the derate on about 300 ps of tree.

Not checked
-----------

The slice pins were balanced on estimated wires; routed, they read 4 to 9 ps
late at the slow corner and 10 to 16 ps late at the fast one
(``top_route_2.rst``).
