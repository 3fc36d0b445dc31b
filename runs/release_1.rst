Release 1.0: the release runs of all four configurations
========================================================

Each configuration ran again under the release bars::

    signoff run signoff/NAME.toml --release --out build/signoff_release/NAME -j N

in the clone of the second clean run (runs/signoff_clean_2.rst, commit
20f7640), on that run's build folder, with ``runs/signoff.csv`` as that run
wrote it (committed in 618e802). The release bars leave nothing open and
compare the main figures with ``runs/signoff.csv`` (the ``record`` check),
so they cannot run in the same run that writes the record; ``make release``
does the same from make. No file that a release run reads differs between
20f7640 and the commits that record it, except ``runs/signoff.csv``.

The slices ran one after the other with 3 cores beside the clean run's top
runs (the first attempt of the slice was stopped at 03:38 to keep memory
free for the top runs, and started again after them); the tops ran side by
side with 6 cores each.

========================  ==========================  ==============  ==================
configuration             verdict                     checks          wall time
========================  ==========================  ==============  ==================
``zmc_slice``             SIGNOFF PASS                29 passed       04:47 to 05:41
``zmc_slice_eco``         SIGNOFF PASS                30 passed       05:41 to 06:36
``zmc_top``               SIGNOFF PASS                30 passed       04:47 to 06:44
``zmc_top_eco``           SIGNOFF PASS                31 passed       05:05 to 07:06
========================  ==========================  ==============  ==================

Against the clean run, the release adds the ``record`` check (the main
figures within 2% of ``runs/signoff.csv``). In every report the ``record`` check found each recorded figure measured
and within 2%, and nothing was open. The verdict lines::

    SIGNOFF PASS zmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zmc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zmc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0 rests on these four runs and on clean run 2; it is recorded in
the commit that adds these lines. The runs took longer than the clean run's
(up to two hours for a top) with three sign-off runs and, for a while, a CI
run sharing the machine.
