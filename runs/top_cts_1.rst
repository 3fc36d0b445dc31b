Top clock tree 1: trunk, slice branch and the slices' insertion delay
=======================================================================

This was the first clock tree of the top (``flow/top/cts.tcl``), on the
placement of ``top_place_4.rst`` before its scan changes. The slice's views
came from its routed database: its registers' mean clock arrival is 172.5 ps
at the slow corner and 102.8 ps at the fast one, and its Liberty gives the
earliest and latest register as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk_core``.

How the tree is built
---------------------

We tried the tree builder on its own first. Left to build from the port, it
clocked every slice pin about 212 ps ahead of the spine registers at the
slow corner, which is the slice's latest register, and put the spine
registers at 502 ps (slow) and 300 ps (fast). Given the trunk's output net
as the only net to build on, it left every gated net of the spine
unbuffered, with 1.6 ns of slew on a 289-flop fill page. Given that net and
all 113 gated nets, it built each one as a tree of its own and the registers
spread over 216 ps.

The stage therefore builds the trunk itself and lets the tree builder do the
rest:

1. The slices' clock pins leave the net.
2. Four repeaters carry ``clk_core`` from its port at the middle of the south
   edge up the middle channel to the spine centre, no more than 50 um apart.
   They and the nets between them are placed, locked and held from the tree
   builder, which then builds the spine tree below the last one. Its first
   level splits east and west.
3. The slice branch leaves the trunk beside the last repeater and runs east
   and west along the spine centre line, a repeater every 50 um at most, to
   one driver for each column, which drives the north and south slice.
4. Each slice pin's target is the spine registers' mean arrival less the
   slice's insertion delay at the same corner (the middle of the two Liberty
   tables at the pins' slew). Whichever side is early gets delay buffers: the
   trunk end when the latest column is late, the branch when it is early,
   then each column that is still early on its own.
5. ``clk_axil`` is padded at its root until it meets ``clk_core`` at the
   registers that the crossing paths join (configuration out of the register
   block, counters and status back into it).

The slice branch is physics bound. Its far pins lie 250 um from the trunk on
the west side (the slices' clock pin is 40.8 um from their west edge), and
the branch took about 215 ps there at the slow corner. With a spine tree of
about 410 ps that put the west pins 27 ps behind their target, so the stage
padded the trunk end with three buffers and the east columns with one each.

Results
-------

``reports/cts_slice_clock.rpt``::

    slow: spine registers' mean arrival 493.6 ps, slice insertion delay 194.8 ps, pin target 298.8 ps
    fast: spine registers' mean arrival 304.2 ps, slice insertion delay 117.2 ps, pin target 187.0 ps
    3 delay buffers at the trunk end, 2 in the slice branch
      u_slice0/clk_core   slow  302.1 ps ( +3.2)  fast  193.9 ps ( +6.8)
      u_slice3/clk_core   slow  295.5 ps ( -3.4)  fast  187.1 ps ( +0.1)
    7 delay buffers at the clk_axil root
      slow: clk_axil +8.7 ps from clk_core at the crossing registers
      fast: clk_axil +2.6 ps from clk_core at the crossing registers

========================================  ==============  ==============
Figure                                    Slow            Fast
========================================  ==============  ==============
Spine registers, mean arrival (ps)        493.5           304.1
Spread of the spine registers (ps)        19.5            22.4
``clk_axil`` registers, mean (ps)         505.1           308.3
Slice pins against their target (ps)      -3.4 to +3.3    +0.1 to +6.9
========================================  ==============  ==============

After repair at the slow corner with estimated wires the worst setup slack
was +0.3 ps and the worst hold slack +10.0 ps (the margin).

Hold buffers
------------

Before repair, 1,958 ends had less than the 10 ps hold margin at the fast
corner. None of them was at a slice pin, in either direction: the balance of
design review finding R9 holds. The ends that did need it:

======  ======  =====================================================
Ends    Late    Path
======  ======  =====================================================
575     568     ``fbe_fill_data`` port into the fill skid buffer
497     70      spine hop to spine hop, mostly scan inputs
159     0       inside the flush skid buffer
126     110     ``fbe_cpl_data`` port into its skid buffer
110     110     ``host_cmd_data`` port into its skid buffer
67      45      ``rdp_lkp_data`` port into its skid buffer
======  ======  =====================================================

Hold repair added 3,586 cells at this stage, and 2,706 more on the global
routes (``top_route_1.rst``). In the routed netlist 6,368 hold buffers
remained, about 2,270 of them behind input ports, 1,980 before scan inputs
and the rest on functional hops, counted by the register each one feeds.

The input ports take their minimum delay of 0 from the mean register
arrival, while a skid register is captured by the late clock through the
5% derate on about 300 ps of tree, and sits at the late end of the spread.
That asks about 35 ps of every input bit. The scan inputs come from the
chain order: the chains were stitched in strips by place alone, so
consecutive links often joined flops under different clock gates, whose
leaves lie up to the tree's spread apart and share little of their path.

Fix
---

The scan chains now follow their clock gates (``top_cts_2.rst``). The input
ports' hold is left as the constraints ask.

Not checked
-----------

Flat timing across the slices was not run on this database. The slice
branch was balanced with estimated wires; its routed figures are in
``top_route_2.rst``.
