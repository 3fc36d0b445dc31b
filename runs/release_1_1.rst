Release 1.1: the release runs
==============================

Each configuration runs again under the release bars::

    signoff run signoff/NAME.toml --release --out build/signoff_release/NAME -j N

in the clone of clean run 3 (runs/signoff_clean_3.rst, commit 699ef01), on
that run's build folder, with ``runs/signoff.csv`` as committed: the
``--record`` runs of clean run 3 rewrote it unchanged. The release bars
leave nothing open and compare the main figures with ``runs/signoff.csv``
(the ``record`` check). No file that a release run reads differs between
699ef01 and the commit that records these runs.

========================  ==========================  ==============  ==================
configuration             verdict                     checks          wall time (UTC)
========================  ==========================  ==============  ==================
``zmc_slice``             SIGNOFF PASS                29 passed       18:44 to 19:24
``zmc_slice_eco``         SIGNOFF PASS                30 passed       19:24 to 20:15
``zmc_slice_eco2``        SIGNOFF PASS                30 passed       20:15 to 21:12
``zmc_top``               SIGNOFF PASS                30 passed       see below
``zmc_top_eco``           SIGNOFF PASS                31 passed       see below
``zmc_top_eco2``          SIGNOFF PASS                31 passed       23:03 to 00:49
========================  ==========================  ==============  ==================

The slices ran one after the other with 3 cores beside clean run 3 (``-j 3``).
In each slice report the ``record`` check found every recorded figure
measured and within 2% (21, 21 and 23 items), and nothing was open. The
verdict lines::

    SIGNOFF PASS zmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zmc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zmc_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tops' release runs waited for clean run 3's top runs: with two top
sign-offs running, a third large run does not fit in the machine's memory
(runs/signoff_clean_3.rst). ``zmc_top_eco2``'s started when the make had
ended, beside the 1.0 ECO top's sign-off run again until 23:23, and then
alone. It gave SIGNOFF PASS with 31 checks passed, nothing open, and every
recorded figure within 2%.

The 1.0 tops
------------

Clean run 3's build folder did not outlast the machine it ran on, so the
release runs of ``zmc_top`` and ``zmc_top_eco`` ran in a fresh clone of
a3a172e with ``build/`` linked to an empty folder. No file that a sign-off
run reads differs between 699ef01 and a3a172e (the commits between them
change documents, records, a picture script and its make rule).

First attempt (failed). ``make`` of the two tops' final views (pre-update
and ECO layouts of both levels, 02:43 to 02:52) and then the two release
runs, ``zmc_top`` from 02:59 and ``zmc_top_eco`` from 03:11, each with 6
cores:

.. code-block:: text

   ERROR power        0 of 1 items passed, 2268 s
           error run: macro.report: there is no file build/signoff/zmc_slice/report.json
   ERROR ir           0 of 1 items passed, 2268 s
   ERROR levels       0 of 1 items passed, 0 s
   FAIL  record       21 of 22 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL zmc_top (not signed off): 26 passed; failed: power, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

A top's configuration takes the slice's power, drop and levels from the
slice's sign-off report (``report =`` under its macro), which only ``make
signoff`` writes; the build held the slice's layout but not its sign-off
run. Every other check passed (26, slack, DRC, LVS and routing among them).
``zmc_top_eco``'s run, which reads ``build/signoff/zmc_slice_eco/report.json``
the same way and had already failed power and drop, was stopped at 04:33.
``make release`` has the same gap when no ``make signoff`` came before, so
da9dedc gives every release target a first step that checks each report its
configuration names and stops before anything is built; in an empty build
``make release-zmc_top`` stops with ``no build/signoff/zmc_slice/report.json,
which signoff/zmc_top.toml reads; run make signoff first``.

Second attempt. The slices' sign-off runs, as ``make -j 2 signoff-zmc_slice
signoff-zmc_slice_eco SIGNOFF_CORES=7`` (04:33 to 05:00), gave SIGNOFF PASS
zmc_slice (29 passed) and zmc_slice_eco (30 passed); their excerpts equal
the committed ones except the ``record`` check, which these runs, made
without ``--record``, ran and passed (21 items each). Then the two release
runs, side by side with 7 cores each:

========================  ===================  ==============  ==================
configuration             verdict              checks          wall time (UTC)
========================  ===================  ==============  ==================
``zmc_top``               SIGNOFF PASS         30 passed       05:00 to 06:53
``zmc_top_eco``           SIGNOFF PASS         31 passed       05:00 to 06:50
========================  ===================  ==============  ==================

In each report the ``record`` check found all 23 recorded figures measured
and within 2%, and nothing was open::

    SIGNOFF PASS zmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zmc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each excerpt (``checks/signoff_excerpt.py`` on the release report) equals
the committed one from clean run 3 figure for figure; only the ``record``
line differs, which the ``--record`` runs did not run. The machine's memory
in use reached 39.5 GB with the two top runs alone (sampled every 30 s), so
a third large run beside two tops does not fit, which is what clean run 3
met.

Release 1.1
-----------

All six configurations have passed under the release bars: the three
slices and ``zmc_top_eco2`` on clean run 3's build (699ef01), ``zmc_top`` and
``zmc_top_eco`` on the rebuild of a3a172e above. Release 1.1 rests on these
six runs and on clean run 3, and is recorded in the commit that adds these
lines.
