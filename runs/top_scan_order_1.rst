Top scan order 1: slices first, then the spine flops
=====================================================

Sign-off's equivalence checks of the routed top failed on the slices' scan
inputs (``build/signoff_runs/zmc_top_1``)::

    FAIL  equiv  5 of 6 items passed
            fail macros: 16 of 2848 macro inputs differ from the synthesised netlist: u_slice4/scan_in[0], u_slice4/scan_in[1], u_slice4/scan_in[2], u_slice4/scan_in[3], u_slice4/scan_in[4] and 11 more
    FAIL  rtl    4 of 6 items passed
            fail macros: 16 of 2848 macro inputs differ from the RTL: u_slice4/scan_in[0], u_slice4/scan_in[1], u_slice4/scan_in[2], u_slice4/scan_in[3], u_slice4/scan_in[4] and 11 more

The other eight were those of ``u_slice0``. The placement stitched each core
chain from its scan input through its spine flops first and only then into
the first slice of its row, so in the layout ``u_slice0`` and ``u_slice4``
took their scan inputs from spine flops, while the RTL wires them to the
top's ``scan_in`` ports. Both checks compare every macro input, and the
``[[inserted]]`` entry lists top ports only.

Fix
---

``flow/top/place.tcl`` now leaves the RTL's wiring of the slices alone.
Core chain i runs from ``scan_in[i]`` through its port buffer into chain
``i mod 8`` of slices 0 to 3 (chains 0 to 7) or 4 to 7 (chains 8 to 15),
and only after the last slice of the row through its share of spine flops to
``scan_out[i]``. The stage moves the last slice's ``scan_out`` pin off the
port's net onto a net of its own, threads the spine flops from there and
ends the chain on the port. Every slice input then has the same driver as in
the RTL, and ``scan_out`` is the only rewired end.

The spine flops are split into halves and strips as before (552 or 553 per
core chain on this netlist) and still follow their clock gates. Each strip
is now walked from its corner nearer the last slice's scan output, so the
northern strips start from the east and north as before, and the southern
ones from the east and south. Each chain keeps the same spine flops, and the
clk_axil chain keeps its order. No chain
ends on a reset synchronizer's first stage. The core chains now end on spine
flops too, so the same swap of the last two links applies to them; it was
not needed in this run (``u_core_reset_sync`` is in the middle of chain 10).

The chain report (``reports/scan_chains.txt``) lists each core chain in its
new order, with the slice pin that its spine segment starts from::

    chain 0 552 u_slice3/scan_out[0] u_distributor.g_slice\[0\].u_spine_fill.out_data\[47\]$_DFF_P_ ...

``checks/scan_shift.py`` took the last field of a line as the slice pin that
the chain enters. It now takes the field after the count and expects
``u_slice3/scan_out[i mod 8]`` or ``u_slice7/scan_out[i mod 8]``.

Netlist
-------

The top's RTL changed while this run was made (the narrowed spine
crossings, 2,283 spine flops fewer), and the top was synthesized again
from it. The figures below are therefore both from the new netlist, with the
committed slice. The "before" column is the previous placement script run on
the same database from the power grid on, in a scratch copy of the flow.

Results
-------

The top routed clean in both runs. Extracted timing after the change::

    worst slack max 27.3
    tns max 0.0
    worst slack min 6.3
    tns min 0.0

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Setup, slow, extracted (ps)            +36.6           +27.3
Hold, fast, extracted (ps)             +10.4           +6.3
Hold cells, tree + routes              2,221 + 1,493   2,416 + 1,261
Hold buffers in the netlist            3,878           3,768
Router violations                      0               0
Unrouted nets, antenna violations      0, 0            0, 0
Spine cut at placement (nets)          1,174           1,190
Core chain lengths, spine flops        552 to 553      552 to 553
=====================================  ==============  ==============

The worst setup path now starts in ``u_slice7`` and ends in a flush row
stage. The worst hold path is a scan link in chain 10 between two of the
distributor's lookup registers for slice 5, under different clock gates
whose clocks are 44 ps apart at the fast corner. It is met, but with less
than the 10 ps repair margin, which is partly lost between the global routes
and extraction as in ``top_route_1.rst``. The build that sign-off failed on
(previous top RTL, old stitching) had +26.6 ps setup, +10.0 ps hold and
3,910 hold buffers.

Checks
------

==========================================  ===============================================
Check                                       Result
==========================================  ===============================================
Sign-off ``equiv``                          PASS, 6 of 6 items (``build/signoff_runs/top_equiv_2``)
Sign-off ``rtl``                            PASS, 6 of 6 items
``make equiv-top``                          FAIL, see below
``make scan-top``                           SCAN PASS, 17 chains of 129 to 2853 flops
``make top-check``                          FAIL, 16 items ``scan.chain0`` to ``scan.chain15``
GDS merge                                   8 slices merged, 15,121,922 via shapes
==========================================  ===============================================

Sign-off notes that only ``scan_en = 0`` is compared and that the 17
``scan_out`` ports are not compared.

In ``make equiv-top`` the equivalence checker refused the job before any
proof, because the net ``u_slice7_scan_out_5`` of the routed netlist has no
driver and is still compared. The job cuts the slices' scan pins in both
designs (``checks/cut_box_scan.py``) and leaves ``scan_out`` open, but that
net now feeds the first spine flop of chain 13 through a hold buffer. In
scratch copies of the job the equivalence checker proved the same netlists
equal three ways: with the nets that an open ``scan_out`` leaves tied low,
with ``scan_in`` cut alone, and with no cut at all. With the new order the
slices' scan pins need no cut.

The floorplan check (``flow/checks/top_floorplan_check.tcl``) reports every
core chain as broken, for instance::

    FAIL scan.chain0        clk_core, 552 spine flops, slices {0 1 2 3} {u_distributor.g_slice\[0\].u_spine_fill.out_data\[47\]$_DFF_P_ after a slice} ...
    ok   scan.balance       core chain lengths from 552 to 553, 0 flops off every chain

It still requires the spine flops before the slices. With that rule turned
round in a scratch copy (a spine flop fails if the chain has not yet passed
all its slices), it passed every item on this placement and failed the
sixteen core chains of the old-order placement.

Scan shift
----------

``make scan-top`` with the previous ``checks/scan_shift.py`` refused the new
report::

    FAIL top chain 0 enters u_distributor.u_cmd_skid.skid_data\[11\]$_DFF_P_, not u_slice0/scan_in[0]

With the change it passed, and it fails on both bad inputs tried:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Bad input
     - Result
     - Lines from the run
   * - Top netlist, scan input of chain 5's first spine flop (after
       ``u_slice3/scan_out[5]``) tied low
     - FAIL
     - ``chain 5: 2848 flops expected, 137 of 256 bits wrong (0 unknown), first after edge 2848``
   * - Chain report with chain 3 leaving the slices at ``u_slice2/scan_out[3]``
     - FAIL
     - ``FAIL top chain 3 leaves the slices at u_slice2/scan_out[3], not u_slice3/scan_out[3]``

Not checked
-----------

Flat timing across the slices, the shift mode's timing and the rest of
sign-off were not run on this database. ``make equiv-top`` and
``make top-check`` fail until the cut of the slices' scan pins and the
floorplan check's chain rule follow the new order. The specification
(Scan) still describes the old order.
