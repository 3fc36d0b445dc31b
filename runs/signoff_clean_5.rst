Clean sign-off 5: release 1.2 in one make
=========================================

``make -j 3 -k signoff-1.2 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` ran in
a fresh clone of commit af7206b with ``build/`` linked to an empty folder,
from 17:02:44 to 19:39:16 UTC on 2026-12-24 (9,392 s, 2 h 37 min; make exit 0). It
synthesized both levels, took them through the flow to GDS, through the
kit-update ECO, release 1.1's functional ECO and release 1.2's area
recovery, proved the 1.2 slice netlist equal to the patched RTL, and ran the
sign-off of ``zmc_slice_eco3`` and ``zmc_top_eco3`` and every script of the
project on the 1.2 layouts. The 1.0 and 1.1 sign-offs are not part of this
target; clean run 4 (runs/signoff_clean_4.rst) holds them.

Beside it ran, on the same machine (15 cores, 47 GB): the slice's release
run from 17:57 to 18:44 (runs/release_1_2.rst), and from 18:55 to 19:20 the
continuous integration of the same commit in another clone. No file of the clone was changed while the
make ran, other than ``runs/signoff.csv`` by its own ``--record`` runs. The
machine's used memory read 34 GB at its highest sample; no process was
killed.

A first start of the same target, from commit f115d8c at 16:36, was stopped
after 25 minutes: an order-only link meant for the whole sign-off (at most
two top runs at once) had pulled the 1.0 ECO sign-offs into it, which would
have added about 90 minutes. af7206b confines that link to ``make signoff``
and corrects the stage's count of removed hold cells, with the same layout.

Verdicts
--------

========================  ===================  ===================================
configuration             verdict              checks
========================  ===================  ===================================
``zmc_slice_eco3``        SIGNOFF PASS         29 passed, 5 not applicable
``zmc_top_eco3``          SIGNOFF PASS         30 passed, 4 not applicable
========================  ===================  ===================================

The ``record`` check was not applicable in both, since these were the first
runs of the two configurations: their ``--record`` wrote the rows that
``runs/signoff.csv`` now holds. The slice's figures equal those of its
sign-off run in the working tree of f115d8c, row for row. The excerpts are
``runs/signoff_zmc_slice_eco3.txt`` and ``runs/signoff_zmc_top_eco3.txt``.

.. code-block:: text

   SIGNOFF PASS zmc_slice_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zmc_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's scripts
---------------------

Read from the make's log, against release 1.1 (clean run 4):

=======================================  =========  =========
figure                                   1.1 ECO    1.2 ECO
=======================================  =========  =========
flat timing, func setup (ps)             +4.1       +6.1
flat timing, func hold (ps)              +9.0       +8.1
flat timing, shift setup (ps)            +627.6     +627.6
flat timing, shift hold (ps)             +14.5      +14.5
scan chains, slice and top               8, 17      8, 17
SLVT share, slice (%)                    5.4        3.9
SLVT share, top (%)                      8.3        8.3
idle power of the block (%)              3.85       3.84
full-load cell power of the block (mW)   92.42      91.75
top drop in the own check (%)            1.682      1.680
drop sum, slice and top sign-off (%)     2.575      2.572
banned cells of the kit update           0          0
placed instances                         280,731    278,585
slice utilization (floorplan check)      64.5%      62.7%
=======================================  =========  =========

Every script passed but one item: the floorplan check of the 1.2 slice
reports utilization as a FAIL against the 62% of a fresh floorplan, which
the rule prints as a listed miss (``slice_utilization_1_2`` in
``signoff/pending``); its other 72 items and the top's 33 pass. The
equivalence checker proved the 1.2 slice netlist equal to the patched RTL
(scan enable held low, 11 s). The four-state run of the patched RTL and the
gate-level reset runs, ``bystander`` included, passed on both 1.2 netlists
from random and all-ones starts.

Wall time
---------

The builds took the first few minutes: the 1.2 slice was routed at 17:06,
four minutes after the start, and the top's merged GDS was written at 17:38.
The slice's sign-off ran to 17:37 and the top's from 17:39 to 19:39, and the
make ended with it. The top's sign-off waits for the slice's, whose report it
reads for the slices' power and drop.
