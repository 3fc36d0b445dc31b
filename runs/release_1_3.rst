Release 1.3: the release runs
=============================

Each 1.3 configuration runs again under the release bars::

    signoff run signoff/NAME.toml --release --out build/signoff_release/NAME -j N

in the clone of clean run 7 (runs/signoff_clean_7.rst, commit 5f6c572), on
that run's build folder, with ``runs/signoff.csv`` as that run's
``--record`` wrote it, which is the file committed with this record. The
release bars leave nothing open and compare the main figures with
``runs/signoff.csv`` (the ``record`` check). No file that a release run
reads differs between 5f6c572 and the commit that records these runs, other
than ``runs/signoff.csv`` (the later commits change a picture rule, a
comment of ``eco/area_downsize.tcl`` and documents).

========================  ==========================  ==============  ==================
configuration             verdict                     checks          wall time (UTC)
========================  ==========================  ==============  ==================
``zmc_slice_eco5``        SIGNOFF PASS                30 passed       14:27 to 14:44
``zmc_top_eco5``          SIGNOFF PASS                31 passed       15:26 to 16:22
========================  ==========================  ==============  ==================

The slice's ran with 6 cores beside clean run 7's top sign-off, once the
slice's own sign-off in that run had written its row; the top's started when
the make had ended, with 12 cores. In each report the ``record`` check found
every recorded figure measured and within 2% (23 items for the slice, 25 for
the top), and nothing was open.

``signoff/pending`` holds two rows, ``slice_utilization_1_2`` and
``slice_utilization_1_3``, whose key is the project's own: they give the
figures at which the slices of releases 1.2 and 1.3 miss the 62%
utilization target (62.71% and 62.63% of their rows), which the project's
floorplan check measures and the sign-off does not. The verdict lines::

    SIGNOFF PASS zmc_slice_eco5: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zmc_top_eco5: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3 is the commit that records these runs. The first 1.3 layout's
release runs (``zmc_slice_eco4`` with 30 passed and ``zmc_top_eco4`` with 31,
on clean run 6 of ff49580) were recorded at b065685, where that layout
still runs. The earlier releases keep their own release runs and
configurations; ``make signoff`` builds and signs off all ten
configurations.
