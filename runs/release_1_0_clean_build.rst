Clean build of release 1.0 under make -j: the ECO was not rebuilt
=================================================================

``make -j 3 -k signoff SIGNOFF_CORES=6`` of release 1.0 (5fd823a) ran in a
fresh clone with ``build/`` linked to an empty folder. It took 1 h 05 min
with a peak of 17.6 GB, and it did not rebuild the kit-update ECO.

What failed
-----------

The copy of the flow scripts that the ECO patches for the updated kit is
made by one recipe (``rm -rf build/eco/flow``, ``cp -r flow``, ``patch``).
In ``eco/eco.mk`` the three patched files were three plain targets of that
rule, so under ``-j`` make ran the recipe two and three times at once. Two
copies collided:

.. code-block:: text

   Reversed (or previously applied) patch detected!  Assume -R? [n]
   3 out of 3 hunks ignored -- saving rejects to file flow/common.tcl.rej
   1 out of 1 hunk ignored -- saving rejects to file flow/top/config.tcl.rej

Make then deleted ``build/eco/flow/slice/config.tcl`` and, under ``-k``,
left out the slice and top ECO stages and their sign-off runs. Clean run 2
(runs/signoff_clean_2.rst) passed with the same rule because its jobs
happened not to reach the copy together.

The rest of that run reproduced the pre-update figures of the README to the
digit (SIGNOFF PASS zmc_slice with 29 checks passed and zmc_top with 30, the
same slacks, drop, idle share, SLVT share, scan and placed instances).

Fix
---

The three files are now one grouped target (``&:``), so one recipe makes
them once. The collision was reproduced in a scratch clone by asking for the
three files with ``make -j 3`` and an empty ``build/eco``:

.. list-table::
   :header-rows: 1

   * - rule
     - three runs of ``make -j 3`` on the three files
   * - three plain targets (5fd823a)
     - every run failed with rejected hunks, one deleted a patched file
   * - grouped target
     - every run patched once and ended with the three files in place

Every other make fragment was read for rules with several targets or shared
outputs. The remaining rules with several targets make each target on its
own (the timing views, one session a corner, and the links that sign-off
reads) or have an empty recipe behind a database that one rule writes. The
content stamps already write a temporary file per process before they
compare, so two makes that check one stamp at once don't collide.

Until release 1.1 is cut, release 1.0's clean build needs this fix when it
runs under ``-j``.
