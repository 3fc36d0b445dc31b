Clean sign-off 1: both levels, before and after the kit-update ECO
===================================================================

``make -k signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran in a fresh
clone of commit 1dce22a, with ``build/`` linked to an empty folder, from
19:25 UTC. It synthesized both levels, took them through the flow to GDS
and through the ECO, and ran the whole sign-off and the project's scripts.

How the run was made
--------------------

One serial make would not have finished within the session, so parts of it
ran side by side in the same clone and build folder, and its configuration
was corrected twice while it ran. Everything below comes from that build.

* The make itself built both levels, ran the pre-update scripts and the
  pre-update sign-off of the slice and of the top. It was stopped once the
  top's run had ended, and ``ir-sum`` was run by hand on the two reports.
* A second make built the ECO (``make eco top-eco-views``), and a third ran
  the ECO scripts (kit-update check, banned cells, flat timing, scan shift,
  SLVT share). The ECO slice and the ECO top were signed off by separate
  makes that did not redo the pre-update runs (``make -o``).
* Before the ECO top ran, ``signoff/zmc_top*.toml`` were taken from 4244794,
  which names the ECO slice run whose power the ECO top takes. Without it the
  ECO top would have read the pre-update slice run.
* The ECO power check stopped on its inputs (the slice views reached it under
  a name that the top's make fragment also uses). ``checks/checks.mk`` and
  ``eco/eco.mk`` were taken from b69da48 and the check was run again.
* ``gate-resets`` and ``placed-instances`` came in after 1dce22a. They were
  run from the working checkout on this build's netlists and DEFs.

Verdicts
--------

========================  ===================  ==============================
configuration             verdict              failed
========================  ===================  ==============================
``zmc_slice``             SIGNOFF PASS         none (27 passed)
``zmc_top``               SIGNOFF FAIL         ``drc`` (27 passed)
``zmc_slice_eco``         SIGNOFF PASS         none (28 passed)
``zmc_top_eco``           did not end          ``drc`` (the same M4.S.2 markers); the session ended during ``routing``, after 25 other checks had passed
========================  ===================  ==============================

Excerpts: ``runs/signoff_zmc_slice.txt``, ``runs/signoff_zmc_top.txt``,
and ``runs/signoff_zmc_slice_eco.txt``
(``checks/signoff_excerpt.py`` on each ``report.json``); the ECO top's
excerpt is missing, since its run had not ended when this record was
written. The ``lock`` check
is not applicable in a fresh clone, which has no reference copy beside it.

The top's DRC
-------------

::

    FAIL  drc          3 of 4 items passed
          fail rule/M4.S.2: 60 of 'Min. horizontal spacing between M4 : 40nm'
          at (276.37, 261.50) in zmc_top, (276.41, 261.50) in zmc_top, ...
          note: the deck ran on 360 of the die's 1800 windows

All 60 markers lie at the same place inside the slices: 117.64 um from each
slice's west edge, 145.44 um apart from column to column, at several heights.
That is the west edge of the second 256x128 data macro
(``u_map_cache.u_data_ram1``, placed at x 117.612 um), which carries its
pins on M4. In the slice's GDS an M4 wire ends on a pin at x 117.636 um, and
an M4-M5 via of the router sits at 117.673 um, inside the macro's outline
over its M4 obstruction, 37 nm away. The slice's own run sampled 36 of its
154 windows and missed them, so every slice, pre-update and ECO, has the
fault. The fix belongs in the slice's route: keep the router's vias off the
macro's pin strip (a blockage over it on the via layers), then route the
slice and the top again. That was not done in this session, and the item
stands in ``signoff/pending`` for both top configurations.

Correction, after this run: the via is not the router's. It belongs to the
slice's power grid: an M5 strap crosses the macro 84 nm inside its pin edge
and drops a via onto the macro's M4 supply bar, 37 nm from the end of each
signal wire that meets a pin on the same track. The fix went into the grid
step instead (runs/signoff_clean_2.rst).

Figures
-------

===============================  ============  ============  ============  ============
figure                           slice         top           slice, ECO    top, ECO
===============================  ============  ============  ============  ============
setup slack (every mode, SS)     +33.8 ps      +29.8 ps      +30.8 ps      passes
hold slack (every mode, FF)      +6.9 ps       +9.7 ps       +7.7 ps       passes
static drop                      0.87%         1.68%         0.87%         passes
power, full load                 59.27 mW      482.7 mW      59.34 mW      passes
cells placed (sign-off count)    25,170        45,764        25,176        n/a
===============================  ============  ============  ============  ============

The top's power is the whole block, with each slice at its own run's
figure. Its drop of 1.681% (11.77 mV on VSS) reads slightly above the
stand-in check's 1.661% (11.63 mV), because the sign-off feeds each bump
at one point and the stand-in over a 1.6 um square of the strap. Together
with the slice's 0.872%, ``make ir-sum`` gives 2.553% against 3%.

The project's scripts
---------------------

Pre-update, from the make's own log: floorplan and route checks of the
slice and the top pass; flat timing func setup +26.0 ps, hold +6.9 ps,
shift setup +638.0 ps, hold +12.0 ps; scan shift through 8 slice chains and
17 top chains passes; SLVT 5.3% slice, 8.8% top; four-state run passes; idle
power of the block 4.13% (slice 1.60%, the top alone 26.90%, printed for the
record); drop of the top in the stand-in check 1.661%.

ECO: kit-update check passes and fails on an unmodified copy; no banned
instance in the ECO netlists, 207 in the pre-update ones; flat timing func
setup +18.5 ps, hold +8.2 ps, shift setup +627.6 ps, hold +14.5 ps; scan
shift through all 25 chains passes; SLVT 5.2% slice, 8.3% top; idle power
of the block 4.07% (slice 1.58%, the top alone 26.24%), and the stand-in drop of the top 1.663%; drop sum not taken, since the ECO top run had not ended.

Both sets: ``make gate-resets`` passes all eight runs (four runs from a
random and from an all-ones start) on the pre-update and on the ECO
netlists. Placed instances, cells and taps without fill: 26,603 a slice and
58,645 in the top, 271,469 in all; after the ECO 26,609, 58,833 and
271,705.

Wall time
---------

The synthesis and flow of both levels took about 15 minutes. The slice's
sign-off took 18 minutes and the top's 112 minutes, slowed by the ECO runs
beside it; the ECO slice took 34 minutes and the ECO top more than 104 minutes (still running at landing).
