Top placement 4: read-path ports in the channel, scan chains by clock gate
===========================================================================

This run placed the top again on the slice's views from its routed
database, after the new floorplan check (``flow/checks/top_floorplan_check.tcl``)
failed twice on the placement of run 3:

::

    FAIL ports.rdp          164 ports on the north edge, channel: 6 elsewhere {rdp_lkp_data[63] at 307.47 302.37} ...
    FAIL scan.balance       core chain lengths from 670 to 720, 0 flops off every chain

The read-path ports were spread over 24 um around the middle of the north
edge, but the middle channel is 10.03 um wide, so six ports stood above
slice 2. The architecture plan (Floorplan) puts them over the channel, which
their wires run down. The floorplan now gives them exactly the channel's
width, and the 164 pins fit there on the vertical layers.

The core chains took their spine flops from the northern and southern halves
of the spine, split at its geometric middle. The north half holds fewer
flops, so chains 0 to 7 had 670 spine flops and chains 8 to 15 had 720. The
halves are now split at the median height instead, so all sixteen chains
carry 694 or 695.

The same change orders each chain by clock gate. Flops under one gate follow
each other in their own snake order, and the gates are taken in the snake
order of their centres. The reason is hold in shift: see
``top_cts_1.rst`` and ``top_cts_2.rst``.

Results
-------

=============================  ================  ================
Figure                         Before            After
=============================  ================  ================
WNS at placement (ps)          +53.1             +58.8
TNS (ps)                       0.0               0.0
Spine cut (nets)               1,331             1,322
Core chain lengths             670 to 720        694 to 695
Read-path ports off channel    6                 0
Standard cells                                   35,820
Cell area (um2)                                  6,227
SLVT share                                       5.2%
=============================  ================  ================

The floorplan check passes on the new placement (``top floorplan check: 0
failed``). On a copy of this placement with slice 0 turned to R0,
``host_cmd_valid`` moved to the east edge and chain 3 cut after its first
flop, it failed five items and exited with 1::

    FAIL slices.placed      1 faults {u_slice0 outside the die}
    FAIL slices.facing      pins toward the spine (y 116.100 to 186.300 um) {u_slice0 R0: 652 pins off its spine edge}
    FAIL ports.host         308 ports on the west edge, spine: 1 elsewhere {host_cmd_valid at 604.76 156.20}
    FAIL scan.chain3        clk_core, 1 spine flops, slices {} {ends at _10199_} {through slices {}}
    FAIL scan.balance       core chain lengths from 1 to 695, 694 flops off every chain

Not checked
-----------

Hold and the clock tree belong to the next stage. The "before" column is the
placement of run 3's scripts on the slice's routed views; its cell count was
not kept.
