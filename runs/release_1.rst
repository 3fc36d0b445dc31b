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
``zmc_slice_eco``         running at this commit
``zmc_top``               running at this commit
``zmc_top_eco``           running at this commit
========================  ==========================  ==============  ==================

Against the clean run, the release adds the ``record`` check (the main
figures within 2% of ``runs/signoff.csv``), which passed wherever it ran.
At this commit the three runs still going had failed no check (``zmc_top``
19 checks passed, ``zmc_top_eco`` 17). They ran about half as fast as the
clean run's top runs, with three sign-off runs and a CI run sharing the
machine.
