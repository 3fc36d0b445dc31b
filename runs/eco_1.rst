ECO 1: the kit update on the frozen slice and top
=================================================

The yield release bans the fractional-drive inverters and buffers and every
SLVT flip-flop, latch and clock gate, and raises wire capacitance by 10% on
M1 to M5 and 6% on M6 and M7 (ZMC specification, Kit update). This run took
the routed slice and top of commit 1dce22a through the ECO stage
(``eco/eco.tcl``) and the slice through its ECO sign-off. The layouts are
the ones that the clean ``make signoff`` rebuilds from the same files.

The derived kit
---------------

``make kit-update-check`` on the derived views::

    liberty: 45 files, 51 cells marked dont_use
    layer rc: 17 commands compared
    rcx rules: 4367 lines, 2005 capacitance rows scaled
    KIT UPDATE CHECK PASS

and on an unmodified copy of the installed files::

    FAIL setRC.tcl: capacitance unchanged in 'set_layer_rc -layer M7 ...'
    FAIL rcx rules: no capacitance row scaled
    KIT UPDATE CHECK FAIL: 23 differences from the stated update

A first check failed on two counts of its own. It expected every release of
a Liberty group in the kit's folder, where the flow reads only one of the two
releases of the RVT simple cells at FF, and it compared the scaled
extraction values at six digits, which the derivation had rounded. The list
of files now follows the flow's, and the derivation writes nine digits.

Banned cells in the frozen layouts
----------------------------------

The flow never used the fractional drives, so only SLVT sequential cells
were found (``checks/banned_cells.py``)::

    FIGURE banned_cells_zmc_slice 27 (1 ICGx3_ASAP7_75t_SL, 1 ICGx5_ASAP7_75t_SL,
        1 ICGx6p67DC_ASAP7_75t_SL, 1 ICGx8DC_ASAP7_75t_SL, 19 SDFHx1_ASAP7_75t_SL, ...)
    FIGURE banned_cells_zmc_top 180 (1 ICGx1_ASAP7_75t_SL, 10 ICGx2_ASAP7_75t_SL, ...)
    FAIL 207 banned instances remain

Each was swapped for its LVT twin of the same footprint, so no pin moved and
no wire was touched by the swaps themselves.

Timing through the stage
------------------------

Worst slack over both corners from the stage's own extraction
(``reports/eco_timing.rpt``). The frozen layout under the updated kit
already loses about 4 ps of setup in the slice. The swaps cost another
1 ps in the slice and 6 ps in the top, since LVT clock-to-output and setup
are slower than SLVT.

==========================  ===========  ===========  ===========  ===========
                            slice setup  slice hold   top setup    top hold
==========================  ===========  ===========  ===========  ===========
frozen, installed kit       +29.1 ps     +9.0 ps      +34.9 ps     +10.0 ps
frozen, updated kit         +25.5 ps     +9.7 ps      +32.5 ps     +10.1 ps
after the swaps             +24.8 ps     +8.6 ps      +26.6 ps     +11.6 ps
after repair and reroute    +24.7 ps     +10.0 ps     +26.6 ps     +13.4 ps
==========================  ===========  ===========  ===========  ===========

The slice's hold repair found 8 endpoints under its 10 ps margin and added 6
hold buffers and resized 3 cells. In the top the repair found no endpoint
under the margin, but the router's repair pads ends that meet hold narrowly
for coupling (243 endpoints), and it added 188 buffers and resized 28 cells.
The touched nets lost their wires and were routed again: 31 in the slice and
426 in the top, with no router violation and no unrouted net. The slice's
abstract written from the ECO database equals the frozen one byte for byte.

The root clock gate's enable in the slice (review row R10) was an SLVT
``ICGx6p67DC`` with 62.1 ps of gating slack at SS. As its LVT twin, under the
updated kit, it has 28.2 ps.

Slice ECO sign-off
------------------

``signoff run signoff/zmc_slice_eco.toml`` on this layout, without
``--record``::

    PASS  frozen       5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      17 of 17 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL zmc_slice_eco (not signed off): 29 passed; failed: record;
        not applicable: antenna, rebuilt, levels, faults

Every check passed except ``record``, which fails because
``runs/signoff.csv`` had no row for the new configuration yet. The clean
``make signoff`` runs with ``--record`` and writes it.

============================  ==========  ==========
figure                        pre-update  ECO
============================  ==========  ==========
setup slack, SS               +33.8 ps    +30.8 ps
hold slack, FF                +6.9 ps     +7.7 ps
static drop                   0.87%       0.87%
power, full load              59.27 mW    59.34 mW
placed cells (sign-off)       25,170      25,176
cells added                               6
cells removed                             0
cells resized                             30
cells moved                               8
nets rerouted                             31
============================  ==========  ==========
