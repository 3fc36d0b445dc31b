Release 1.2: the release runs
=============================

Each 1.2 configuration runs again under the release bars::

    signoff run signoff/NAME.toml --release --out build/signoff_release/NAME -j N

in the clone of clean run 5 (runs/signoff_clean_5.rst, commit af7206b), on
that run's build folder, with ``runs/signoff.csv`` as that run's
``--record`` wrote it, which is the file committed with this record. The
release bars leave nothing open and compare the main figures with
``runs/signoff.csv`` (the ``record`` check). No file that a release run
reads differs between af7206b and the commit that records these runs, other
than ``runs/signoff.csv``.

========================  ==========================  ==============  ==================
configuration             verdict                     checks          wall time (UTC)
========================  ==========================  ==============  ==================
``zmc_slice_eco3``        SIGNOFF PASS                30 passed       17:57 to 18:44
``zmc_top_eco3``          SIGNOFF PASS                31 passed       19:40 to 21:39
========================  ==========================  ==============  ==================

The slice's ran with 4 cores beside clean run 5's top sign-off, once the
slice's own sign-off in that run had written its row; the top's started when
the make had ended, with 8 cores. In each report the ``record`` check found
every recorded figure measured and within 2% (23 items for the slice, 25 for
the top), and nothing was open.

``signoff/pending`` holds one row, ``slice_utilization_1_2``, whose key is
the project's own: it lists the slice's miss of the 62% utilization target,
which the project's floorplan check measures and the sign-off does not. The
release bars took it as no open item of theirs. The verdict lines::

    SIGNOFF PASS zmc_slice_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zmc_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.2 is the commit that records these runs. Release 1.1 keeps its
own release runs (runs/release_1_1.rst) and its configurations are
unchanged; ``make signoff`` still builds and signs off all six earlier
configurations with the two of release 1.2.
