SLVT share 1: both final netlists
=================================

The specification allows at most 35% of the cells in SLVT. ``make slvt``
counts each level's standard cells in its final netlist by the Vt suffix of
the cell name (``_L``, ``_R``, ``_SL``) and prints the share as
``FIGURE slvt_pct_LEVEL``. Fill, decap and tap cells are left out, and so are
the macros and, at the top, the eight slice instances, which have no Vt of
their own. The script reads a DEF as well, and the routed DEFs gave the same
counts once their fill (102,678 cells in the slice, 1,599,143 at the top, in
all three Vt) and taps (1,493 and 13,142) were left out.

Inputs were ``build/zmc_slice/6_final.v`` (routed) and
``build/zmc_top/6_final.v`` from the top's routing in progress, on commit
e76d99e with the working tree's top flow changes.

Results
-------

::

    zmc_slice: 24840 cells, LVT 2381, RVT 21215, SLVT 1244
    FIGURE slvt_pct_zmc_slice 5.0
    zmc_top: 49555 cells, LVT 4834, RVT 40558, SLVT 4163
    FIGURE slvt_pct_zmc_top 8.4

=========  ======  ======  ======  ======  ========
Level      Cells   LVT     RVT     SLVT    SLVT (%)
=========  ======  ======  ======  ======  ========
zmc_slice  24,840  2,381   21,215  1,244   5.0
zmc_top    49,555  4,834   40,558  4,163   8.4
=========  ======  ======  ======  ======  ========

Counted over the whole block (the top and eight slices), the share is 5.7%.
Among the SLVT cells are 10 scan flops in the slice and 48 at the top, which
the kit update bans.

Bad input
---------

A copy of the slice netlist with every regular-Vt cell renamed to its SLVT
twin failed as it should, and the target still reported the top::

    zmc_slice: 24840 cells, LVT 2381, RVT 0, SLVT 22459
    FIGURE slvt_pct_zmc_slice 90.4
    FAIL zmc_slice: SLVT share 90.4% is above 35%

A missing netlist fails too (``FAIL zmc_slice: missing ...``).

Not checked
-----------

The top's figure must be taken again from the top's final netlist once its
routing is settled. The ECO's netlists are not counted yet.
