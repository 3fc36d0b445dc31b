Clean sign-off 4: all six configurations in one make
====================================================

``make -j 3 -k signoff SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` ran in a
fresh clone of commit a183017 with ``build/`` linked to an empty folder,
from 08:28:59 to 13:00:07 UTC on 2026-12-24 (16,268 s, 4 h 31 min; make
exit 0). It synthesized both levels, took them through the flow to GDS,
through the kit-update ECO and through release 1.1's functional ECO, ran
the sign-off of all six configurations and every script of the project.
Nothing else heavy ran on the machine (15 cores, 47 GB): no other make, no
release run, and no file of the clone was changed while it ran. The
machine's used memory read 39 GB at its highest sample (11:05, two top
sign-offs and the 1.1 power scripts side by side); no process was killed.

This closes the gap of runs/signoff_clean_3.rst, whose ``zmc_top_eco`` run
was killed by the out-of-memory handler inside the make and passed only
when run again: here all six passed inside the one make.

Verdicts
--------

========================  ===================  ===================================
configuration             verdict              checks
========================  ===================  ===================================
``zmc_slice``             SIGNOFF PASS         28 passed, 6 not applicable
``zmc_slice_eco``         SIGNOFF PASS         29 passed, 5 not applicable
``zmc_slice_eco2``        SIGNOFF PASS         29 passed, 5 not applicable
``zmc_top``               SIGNOFF PASS         29 passed, 5 not applicable
``zmc_top_eco``           SIGNOFF PASS         30 passed, 4 not applicable
``zmc_top_eco2``          SIGNOFF PASS         30 passed, 4 not applicable
========================  ===================  ===================================

Every sign-off excerpt (``checks/signoff_excerpt.py`` on each
``report.json``) equals the one committed under ``runs/``, figure for
figure, and the ``--record`` runs left ``runs/signoff.csv`` unchanged
(``git status`` clean in the clone after the make).

The project's scripts
---------------------

All passed in the make, on the figures of runs/signoff_clean_3.rst. Read
from the make's log:

=======================================  =========  =========  =========
figure                                   1.0        1.0 ECO    1.1 ECO
=======================================  =========  =========  =========
flat timing, func setup (ps)             +26.0      +18.5      +4.1
flat timing, func hold (ps)              +6.9       +8.2       +9.0
flat timing, shift setup (ps)            +638.0     +627.6     +627.6
flat timing, shift hold (ps)             +12.0      +14.5      +14.5
scan chains, slice and top               8, 17      8, 17      8, 17
SLVT share, slice (%)                    5.3        5.2        5.4
SLVT share, top (%)                      8.8        8.3        8.3
idle power of the block (%)              4.13       4.07       3.85
top drop in the own check (%)            1.661      1.663      1.682
drop sum, slice and top sign-off (%)     2.553      2.555      2.575
banned cells of the kit update           207        0          0
placed instances                         271,469    271,705    280,731
=======================================  =========  =========  =========

The banned-cell count of 207 on the 1.0 pre-update layouts is the check
failing as it must on the unmodified databases; the four-state reset runs
passed on the 1.0 and the patched RTL, and the gate-level reset runs and
scan shift passed on every set of netlists.

Wall time
---------

From the times of each sign-off's folder and report: the slices' sign-offs
ran from 08:30 to 08:52 (``zmc_slice``), 08:43 to 09:11 (``zmc_slice_eco``)
and 09:31 to 10:01 (``zmc_slice_eco2``); the tops' from 09:36 to 11:26
(``zmc_top``), 10:01 to 11:52 (``zmc_top_eco``) and, after the first of
them, 11:26 to 13:00 (``zmc_top_eco2``). The make ended with the last.
