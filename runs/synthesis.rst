First synthesis of the slice and the top
========================================

We synthesized both levels as soon as the RTL compiled, at the slow corner
(SS) with the LVT, RVT and SLVT libraries of the kit and the typical views of
the three macros, at 870 ps for ``clk_core`` and 1740 ps for ``clk_axil``,
with the functional constraints of each level. Registers keep their RTL names
and polarity, and the clock gates of the RTL stay. The top treats the slice
as a black box, so its figures leave out the eight slices. Each run took
4 to 7 s on 8 threads and under 0.5 GB.

Slack comes two ways. The estimate counts wires, the clock tree and port
buffers as the layout will build them. The timing report takes ideal clocks
and wires by fan-out, before any repair, and is the figure in
``runs/runs.csv``.

Fractional drives
-----------------

The first slice netlists leaned on the fractional drives (xp25 to xp67),
which the router's repair may not use. Their slow edges set the worst paths, for
example a select from the ingress stage that fans out to 142 pins::

    arrival  load (fF)  slew  pins  cell
    136.6       7.6     54.7     3  DFFHQNx2_ASAP7_75t_SL (u_ingress.s1_offset[7])
    211.5     102.0    141.2   142  INVx8_ASAP7_75t_SL
    327.0       7.1    217.1     5  NOR2xp33_ASAP7_75t_SL
    654.9      25.0    540.3    32  NAND2xp67_ASAP7_75t_R
    ...
    986.7                           u_window.gap_upper[86]/D, slack -155.1

We barred the fractional drives in synthesis too, as the flow does. The same
RTL then came within 1 ps of its clock by the estimate, for 9% more cells
and 17% more cell area.

=================  =================  =================  ===========  ===========
                   slice, xp allowed  slice, xp barred   top, xp      top, xp
                                                         allowed      barred
=================  =================  =================  ===========  ===========
cells              19,938             21,652             26,830       26,741
flops              4,575              4,575              11,248       11,248
clock gates        6                  6                  113          113
buffers            51                 8                  15           15
inverters          1,646              4,608              7,593        7,878
LVT / RVT / SLVT   1,361 / 17,180 /   1,779 / 17,260 /   992 /        826 /
                   1,397              2,613              24,868 /     25,395 /
                                                         970          520
SLVT share         7.0%               12.1%              3.6%         1.9%
cell area (um2)    2,624.8            3,059.7            4,322.1      4,543.1
slack, estimate    -155 ps            -1 ps              -4 ps        +6 ps
WNS, report        -451.1 ps          -239.2 ps          -57.3 ps     -25.3 ps
TNS, report        -287,712 ps        -52,403 ps         -1,235 ps    -80 ps
=================  =================  =================  ===========  ===========

Cell counts are standard cells. The slice adds ten macros (6,355 um2) and the
top eight slice instances. The SLVT share stays well under the 35% limit.

Flops
-----

Every flop is ``DFFHQNx1`` or ``DFFHQNx2`` in one of the three Vt, so each has
its scan twin ``SDFHx1`` or ``SDFHx2`` with the same QN output. Synthesis
picks these by itself on this RTL. The other flops (Q output, falling edge,
set and reset) and the latches are barred so that it stays so. The slice has
319 SLVT flops and the top one.

Equivalence
-----------

The equivalence checker proved both netlists equal to the RTL, with the
macros and, at the top, the slices compared at their pins (5 s for the
slice, 6 s for the top). With one NAND2 of the slice netlist swapped for a
NOR2 it reported a difference and failed, as it should.

Remaining paths
---------------

By the timing report, the worst slice paths start at the ready inputs of its
output ports, which drive the load enables of whole output registers without
a register of their own:

=======================================  =========  =========
path                                     endpoints  WNS
=======================================  =========  =========
``aresp_ready`` to ``u_egress.aresp_*``  46         -239 ps
``flush_ready`` to ``u_flush_queue.*``   135        -182 ps
``lres_ready`` to ``u_egress.lres_*``    169        -149 ps
``u_ingress.last_grant`` to tag macros   12         -53 ps
=======================================  =========  =========

The worst top path after the fractional-drive change runs through the append
response merger (``u_merger.g_append[4].u_spine_aresp`` to
``u_merger.u_host_resp``).

With the slice's timing view
----------------------------

Once the flow had written the slice's abstract, the top was synthesized
again with its slow view (``synth_top_3``), and the slice was synthesized
from newer RTL (``synth_slice_4``). Both meet the clock by the estimate (+4 ps
and +1 ps). The report's worst paths are now these:

========================================================================  =========  =========
path                                                                      endpoints  WNS
========================================================================  =========  =========
``flush_ready`` to ``u_flush_queue.flush_data``                           134        -160 ps
``lres_ready`` to ``u_egress.lres_data``                                  84         -143 ps
``u_merger.zone_shift`` to ``u_merger.g_append[*].u_spine_aresp``         319        -156 ps
``u_merger.g_append[*].u_spine_aresp.full`` to ``u_merger.u_host_resp``   39         -93 ps
========================================================================  =========  =========

The first two are the slice's ready inputs as before. The third is the
assigned LBA, a variable shift of the zone by ``ZONE_SHIFT`` and a 40-bit
sum, formed in one spine stage.

Not checked
-----------

Hold is not timed in synthesis. The slice's view came from a layout of an
older netlist. The macro figures rest on their typical views and are
estimates.
