Clean sign-off 6: release 1.3 in one make
=========================================

``make -j 3 -k signoff-1.3 handoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``
ran in a fresh clone of commit ff49580 with ``build/`` linked to an empty
folder, from 07:33:07 to 08:43:20 UTC on 2026-12-25 (1 h 10 min; make exit
0). It synthesized both levels, took them through the flow to GDS, through
the kit-update ECO, releases 1.1 and 1.2 and release 1.3's functional ECO,
proved the 1.3 slice netlist equal to the 1.3 RTL, ran the sign-off of
``zmc_slice_eco4`` and ``zmc_top_eco4`` and every script of the project on
the 1.3 layouts, and wrote every hand-off set again, the top's views of
each without the input driver.

Beside it ran, on the same machine (15 cores, 47 GB): the continuous
integration of the same commit in another clone from 07:35 to 07:57, and the
slice's release run from 07:57 to 08:11 (runs/release_1_3.rst). The
machine's memory was not sampled in this run. No file of the clone was
changed while the make ran, other than ``runs/signoff.csv`` by its own
``--record`` runs.

Two earlier starts of the same target were stopped. The first, of 91c6c19,
built a 1.3 slice that the equivalence checker and the sign-off's ``equiv``,
``rtl`` and ``gatesim`` found unequal to its RTL (runs/release_1_3_eco.rst
gives the cause); its top run was stopped. The second was stopped within
minutes when the bench gained the lookup phase of the flush-credit run.

Verdicts
--------

========================  ===================  ===================================
configuration             verdict              checks
========================  ===================  ===================================
``zmc_slice_eco4``        SIGNOFF PASS         29 passed, 5 not applicable
``zmc_top_eco4``          SIGNOFF PASS         30 passed, 4 not applicable
========================  ===================  ===================================

The ``record`` check was not applicable in both, since these were the first
runs of the two configurations: their ``--record`` wrote the rows that
``runs/signoff.csv`` now holds. The excerpts are
``runs/signoff_zmc_slice_eco4.txt`` and ``runs/signoff_zmc_top_eco4.txt``.

.. code-block:: text

   SIGNOFF PASS zmc_slice_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zmc_top_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutant checks passed with these survivors: the slice's control mutants
96, 104 and 106, as in release 1.2, and the top's mutant 6 (bit 1 of the zone
state's open code forced to 1, which every reader of the state takes as
open) and control mutant 103.

The project's scripts
---------------------

Read from the make's log, against release 1.2 (clean run 5):

=======================================  =========  =========
figure                                   1.2 ECO    1.3 ECO
=======================================  =========  =========
flat timing, func setup (ps)             +6.1       +12.3
flat timing, func hold (ps)              +8.1       +7.1
flat timing, slice to spine setup (ps)   +21.4      +26.8
flat timing, shift setup (ps)            +627.6     +627.6
flat timing, shift hold (ps)             +14.5      +14.5
scan chains, slice and top               8, 17      8, 17
SLVT share, slice (%)                    3.9        10.1
SLVT share, top (%)                      8.3        8.3
idle power of the block (%)              3.84       4.00
full-load cell power of the block (mW)   91.75      93.15
top drop in the own check (%)            1.680      1.685
drop sum, slice and top sign-off (%)     2.572      2.577
banned cells of the kit update           0          0
placed instances                         278,585    282,315
slice utilization (floorplan check)      62.7%      63.5%
=======================================  =========  =========

Every script passed but one item: the floorplan check of the 1.3 slice
reports utilization as a FAIL against the 62% of a fresh floorplan, which
the rule prints as a listed miss (``slice_utilization_1_3`` in
``signoff/pending``); its other 72 items and the top's 33 pass. The
equivalence checker proved the 1.3 slice netlist equal to the 1.3 RTL (scan
enable held low). The four-state run of the 1.3 RTL and the gate-level reset
runs, ``bystander`` included, passed on both 1.3 netlists from random and
all-ones starts, and every scan chain shifted on both.

Hand-off
--------

``make handoff`` wrote the sets ``pre_update``, ``eco``, ``release_1_1``,
``release_1_2`` and ``release_1_3`` with their MANIFEST.txt. The top's views
in them are written with ``timing_view`` set; for release 1.0's top they are
byte for byte the views written with the driver (runs/release_1_3_eco.rst).
