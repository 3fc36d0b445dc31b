Top placement 3: the project's top netlist and the slice's own views
=====================================================================

Runs 1 and 2 placed a development netlist against slice views that we wrote
from an early placement of the slice. This run took the project's synthesized
top netlist (26,809 cells) and the abstract and timing views that the slice's
flow wrote before its routing, with no change to the scripts but one: the
floorplan now works out the channel from the slice's width. The slice had
shrunk to 138.24 x 110.7 um, and 10.02 um channels no longer kept its pins on
the top's M5 tracks. The figures still rest on an unrouted slice and are
estimates.

Floorplan
---------

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         604.8 x 302.4 um, core 1.08 um inside it
Slice                       138.24 x 110.7 um
Spine                       70.2 um, y 116.1 to 186.3
Channels                    10.032 um (209 M5 tracks)
Margins                     5.4 um north and south, 10.848 west, 10.896 east
North row (slices 0 to 3)   MX, x 10.848, 159.12, 307.392, 455.664, y 186.3
South row (slices 4 to 7)   R0, same x, y 5.4
==========================  ==================================================

Results
-------

Before setup repair, 22 ends missed; the repair's own count, which keeps a
margin for the wires to come, started at -91.5 ps. After it::

    worst slack max 75.2
    tns max 0.0

=======  ==================================================  ======================================
Slack    Path                                                Cause
=======  ==================================================  ======================================
75.2     ``u_counters.count_cmd_ok`` to itself               sum of eight event strobes into a
                                                             32-bit add
75.5     ``u_merger.g_append[*].u_spine_aresp`` to           LBA add and the eight-way merge
         ``u_merger.u_host_resp.out_data``
96.2     ``u_host_resp.out_data`` to ``host_resp_data``      350 ps outside, output buffer
99.1     ``g_slice[*].u_central_fill.full``                  fill hop control beside the slice
101.0    ``fbe_flush_ready`` to ``u_fbe_flush.skid_valid``   470 ps outside, input buffer
=======  ==================================================  ======================================

==============================  ================  ================
Figure                          Run 2             Run 3
==============================  ================  ================
WNS at placement (ps)           +65.2             +75.2
TNS (ps)                        0.0               0.0
WNS on global routes (ps)       +20.9             +67.5
Spine cut (nets)                1,323             1,327
M4 and M6 tracks at the cut     40% and 37%       41% and 36%
Global-route overflow           0                 0
Standard cells                  37,520            35,952
Cell area (um2)                 6,217             6,253
SLVT share                      5.4%              5.8%
==============================  ================  ================

The cut by source keeps its shape: the flush row stages cross with 287 nets,
the fill page from the east port with 236 and the lookup-result stages with
178. The trial global route's tightest spot lies at the pins of slice 4,
116% of what detailed routing can fill, and 0.5% of the die lies above 100%.

An early sign-off run on ``build/zmc_top/4_place.def``, with the slice's
views named in a copy of the configuration and the scan and shift-mode port
entries that the configuration still lacks, passed lock, placement (taps),
exceptions, constrained and sdc.

Picture: ``build/zmc_top/place.png``.

Not checked
-----------

Hold, the clock tree, detailed routing and the static drop were not run.
