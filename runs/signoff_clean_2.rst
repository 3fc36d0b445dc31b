Clean sign-off 2: both levels, before and after the kit-update ECO
===================================================================

``make -j 3 -k signoff SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` ran once,
in a fresh clone of commit 20f7640 with ``build/`` linked to an empty
folder, from 01:47 to 05:04 UTC (11,829 s, 3 h 17 min; make exit 0). It synthesized both levels,
took them through the flow to GDS and through the ECO, ran the whole
sign-off of all four configurations and every script of the project. No
other make ran in that clone or build folder, and nothing was changed while
it ran.

What changed since the first clean run
--------------------------------------

* The M4.S.2 markers of the first run (runs/signoff_clean_1.rst) came from
  the slice's power grid: an M5 strap crossed ``u_map_cache.u_data_ram1``
  84 nm inside its pin edge, and its via onto the macro's M4 supply bar stood
  37 nm from the end of every signal wire that meets a pin on the same track.
  The grid step now takes out supply vias whose centre lies within 0.15 um
  of a macro's pin stubs (109 vias over that macro; its other straps keep
  theirs). The floorplan check's new item ``macro.pin_vias`` fails on the
  old routed slice (0.060 um at u_data_ram1) and passes on the new one
  (2d04cdd).
* Slice placement, tree and routing came out the same: the slice's timing
  views are byte-identical to the earlier ones, so the top's layout did not
  change, and the figures of ``runs/signoff.csv`` that the runs rewrote are
  equal to the earlier ones.
* ``make signoff`` runs the four level runs first, so that with ``-j`` the
  pre-update and the ECO run of a level go side by side; the power runs
  wait for their layout (9d69b21).
* The GDS is written without timestamps (20f7640). A first attempt of this
  run was stopped because a second checkout over the same build folder had
  streamed the slice's GDS again, and the top's ``levels`` check holds the
  slice's GDS to the one its own run passed, by content.

Verdicts
--------

========================  ===================  ========================================
configuration             verdict              checks
========================  ===================  ========================================
``zmc_slice``             SIGNOFF PASS         28 passed, 6 not applicable
``zmc_slice_eco``         SIGNOFF PASS         29 passed, 5 not applicable
``zmc_top``               SIGNOFF PASS         29 passed, 5 not applicable
``zmc_top_eco``           SIGNOFF PASS         30 passed, 4 not applicable
========================  ===================  ========================================

The ``lock`` check ran and passed in every configuration. Not applicable:
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view
is listed), ``faults`` (none is listed), ``record`` (written by this run),
``frozen`` in the pre-update runs and ``levels`` in the slice's. Excerpts:
``runs/signoff_zmc_slice.txt``, ``runs/signoff_zmc_slice_eco.txt``,
``runs/signoff_zmc_top.txt`` and ``runs/signoff_zmc_top_eco.txt``
(``checks/signoff_excerpt.py`` on each ``report.json``).

DRC at the top ran on 360 of its 1800 windows, the same draw as in the
first run, which had held all 60 M4.S.2 markers; none is left. A run of the
top's ``drc`` alone on the rebuilt layout beside this one gave the same
result. Each slice's run samples 36 of its 154 windows.

Figures
-------

===============================  ============  ============  ============  ============
figure                           slice         top           slice, ECO    top, ECO
===============================  ============  ============  ============  ============
setup slack (every mode, SS)     +33.8 ps      +29.8 ps      +30.8 ps      +24.2 ps
hold slack (every mode, FF)      +6.9 ps       +9.7 ps       +7.7 ps       +13.3 ps
static drop                      0.872%        1.681%        0.872%        1.683%
power, full load                 59.27 mW      482.7 mW      59.34 mW      483.4 mW
cells placed (sign-off count)    25,170        45,764        25,176        45,952
===============================  ============  ============  ============  ============

The top's power is the whole block, with each slice at its own run's
figure. The slice's worst drop lies at a tag macro (u_tag_ram0), not at the
data macro that lost one strap's vias.

ECO change counts from the frozen check: slice 6 cells added, 0 removed,
30 resized, 8 moved, 31 nets rerouted; top 188 added, 0 removed, 207 resized, 0 moved, 430 nets rerouted.

Surviving mutants
-----------------

The ``mutants`` check passes at every level (slice 100% and 85% control,
top 96.7% and 95%). Its survivors are the five that
runs/coverage_mutants_1.rst explains as changing no output of the top:
slice 96, 104 and 106, and top 103 and 6. The last is numbered 7 in that
record; it is the same mutation (rtl/zmc_zone_state.v line 210, bit 1 of
the open state stuck at 1, so an open zone is written as state 3). The ECO
runs draw the same mutants and leave the same survivors.

The project's scripts
---------------------

Pre-update: floorplan and route checks of the slice (``macro.pin_vias``
among them) and of the top pass; flat timing func setup +26.0 ps, hold
+6.9 ps, shift setup +638.0 ps, hold +12.0 ps; scan shift through the 8
slice chains and the 17 top chains passes; SLVT 5.3% slice, 8.8% top;
four-state run passes; idle power of the block 4.13% (slice 1.60%, the top alone 26.90%, printed for the record); drop of the
top in the stand-in check 1.661%; drop sum 2.553% (slice 0.872%, top 1.681%); gate-level reset
runs pass, all eight (four runs each from a random and from an all-ones start); placed instances 26,603 a slice, 58,645 top, 271,469 in
all.

ECO: kit-update check passes, and fails on an unmodified copy (23
differences); no banned instance in the ECO netlists, 207 in the
pre-update ones; flat timing func setup +18.5 ps, hold +8.2 ps, shift setup
+627.6 ps, hold +14.5 ps; scan shift through all 25 chains passes; SLVT
5.2% slice, 8.3% top; idle power of the block 4.07% (slice 1.58%, the top alone 26.24%); stand-in drop
of the top 1.663%; drop sum 2.555% (slice 0.872%, top 1.683%); gate-level reset runs
pass, all eight; placed instances 26,609 a slice, 58,833 top, 271,705 in all.

Wall time
---------

The synthesis and flow of both levels, with the ECO, took about 20
minutes. The slice's and the ECO slice's sign-offs ran side by side and had
both ended by 03:03. The top's took about 125 minutes (02:39 to 04:46) and
the ECO top's about 105 minutes (03:19 to 05:03), side by side, with the
project's scripts and, for part of the time, a release run of the slice
beside them (runs/release_1.rst). The whole make took 11,829 s (3 h 17 min)
and ended with exit 0.
