Clean sign-off 7: release 1.3 laid out again, in one make
==========================================================

``make -j 3 -k signoff-1.3 handoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``
ran in a fresh clone of commit 5f6c572 with ``build/`` linked to an empty
folder, from 13:56:11 to 15:23:54 UTC on 2026-12-25 (1 h 28 min; make exit
0). It synthesized both levels, took them through the flow to GDS, through
the kit-update ECO, releases 1.1 and 1.2 and release 1.3's new layout (the
patch with its proofs, the patch stage, useful skew and smaller drives, the
top timed again), proved the 1.3 slice netlist equal to the 1.3 RTL, ran
the sign-off of ``zmc_slice_eco5`` and ``zmc_top_eco5`` and every script of
the project on the 1.3 layouts, and wrote every hand-off set again.

Beside it ran, on the same machine (15 cores, 47 GB): the slice's release
run from 14:27 to 14:44, and ``.ci/run`` of 2fbb32d in another clone from
15:01 to 15:23 (runs/release_1_3.rst, README). No file of the clone was
changed while the make ran, other than ``runs/signoff.csv`` by its own
``--record`` runs. The commits after 5f6c572 up to the release change a
picture rule, a comment of ``eco/area_downsize.tcl`` and documents; a make
at a later commit redoes the area stage for the comment and writes the same
slice.

Verdicts
--------

========================  ===================  ===================================
configuration             verdict              checks
========================  ===================  ===================================
``zmc_slice_eco5``        SIGNOFF PASS         29 passed, 5 not applicable
``zmc_top_eco5``          SIGNOFF PASS         30 passed, 4 not applicable
========================  ===================  ===================================

The ``record`` check was not applicable in both, since these were the first
runs of the two configurations: their ``--record`` wrote the rows that
``runs/signoff.csv`` now holds. The excerpts are
``runs/signoff_zmc_slice_eco5.txt`` and ``runs/signoff_zmc_top_eco5.txt``.

.. code-block:: text

   SIGNOFF PASS zmc_slice_eco5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zmc_top_eco5: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off figures against the first 1.3 layout (clean run 6)
   :header-rows: 1

   * - figure
     - ``zmc_slice_eco4``
     - ``zmc_slice_eco5``
     - ``zmc_top_eco4``
     - ``zmc_top_eco5``
   * - setup slack
     - +26.4 ps
     - +14.1 ps
     - +24.2 ps
     - +24.2 ps
   * - hold slack
     - +6.8 ps
     - +8.4 ps
     - +13.3 ps
     - +13.3 ps
   * - clock skew
     - 37.3 ps
     - 79.3 ps
     - 27.3 ps
     - 27.3 ps
   * - static drop
     - 0.872%
     - 0.872%
     - 1.705%
     - 1.702%
   * - power
     - 60.13 mW
     - 60.01 mW
     - 489.7 mW
     - 488.7 mW
   * - cells added, removed, resized, moved
     - 901, 435, 1,851, 330
     - 144, 8, 1,178, 377
     - 2, 0, 0, 0
     - 1, 0, 0, 0
   * - nets rerouted
     - 12,252
     - 5,663
     - 9
     - 7

The slice's clock skew rose with the useful skew of 26 registers (up to
63 ps); sign-off's ``clocks`` check passed, its port registers keeping
their arrival. The mutant checks passed with the same survivors as clean
run 6: the slice's control mutants 96, 104 and 106, the top's mutant 6 and
control mutant 103.

The project's scripts
---------------------

Read from the make's log, against the first 1.3 layout (clean run 6):

=======================================  ===========  ===========
figure                                   1.3 first    1.3 now
=======================================  ===========  ===========
flat timing, func setup (ps)             +12.3        +9.7
flat timing, func hold (ps)              +7.1         +8.9
flat timing, slice to spine setup (ps)   +26.8        +30.7
flat timing, shift setup (ps)            +627.6       +627.6
flat timing, shift hold (ps)             +14.5        +14.5
scan chains, slice and top               8, 17        8, 17
SLVT share, slice (%)                    10.1         4.2
SLVT share, top (%)                      8.3          8.3
idle power of the block (%)              4.00         3.83
full-load cell power of the block (mW)   93.15        92.11
slice full-load cell power (mW)          10.55        10.42
slice idle cell power (mW)               0.178        0.154
top drop in the own check (%)            1.685        1.681
drop sum, slice and top sign-off (%)     2.577        2.574
banned cells of the kit update           0            0
placed instances                         282,315      279,674
slice utilization (floorplan check)      63.5%        62.63%
=======================================  ===========  ===========

Every script passed. The floorplan check of the slice reports utilization
as a FAIL against the 62% of a fresh floorplan, and the utilization rule
passes it within the 62.63% that ``slice_utilization_1_3`` gives; its other
72 items and the top's 33 pass. The equivalence checker proved the 1.3 slice
netlist equal to the 1.3 RTL (scan enable held low). The four-state run of
the 1.3 RTL passed (594 ``clk_core`` and 296 ``clk_axil`` cycles), the
gate-level reset runs, ``bystander`` included, passed on both 1.3 netlists
from random and all-ones starts, and every scan chain shifted on both (8 and
17 chains).

Hand-off
--------

``make handoff`` wrote the sets ``pre_update``, ``eco``, ``release_1_1``,
``release_1_2`` and ``release_1_3`` with their MANIFEST.txt; release 1.3's
set now holds the new slice and top.
