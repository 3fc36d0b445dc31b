Release 1.3: the release runs
=============================

Each 1.3 configuration runs again under the release bars::

    signoff run signoff/NAME.toml --release --out build/signoff_release/NAME -j N

in the clone of clean run 6 (runs/signoff_clean_6.rst, commit ff49580), on
that run's build folder, with ``runs/signoff.csv`` as that run's
``--record`` wrote it, which is the file committed with this record. The
release bars leave nothing open and compare the main figures with
``runs/signoff.csv`` (the ``record`` check). No file that a release run
reads differs between ff49580 and the commit that records these runs, other
than ``runs/signoff.csv``.

========================  ==========================  ==============  ==================
configuration             verdict                     checks          wall time (UTC)
========================  ==========================  ==============  ==================
``zmc_slice_eco4``        SIGNOFF PASS                30 passed       07:57 to 08:11
``zmc_top_eco4``          SIGNOFF PASS                31 passed       08:45 to 09:45
========================  ==========================  ==============  ==================

The slice's ran with 6 cores beside clean run 6's top sign-off, once the
slice's own sign-off in that run had written its row; the top's started when
the make had ended, with 12 cores. In each report the ``record`` check found
every recorded figure measured and within 2% (23 items for the slice, 25 for
the top), and nothing was open.

``signoff/pending`` holds two rows, ``slice_utilization_1_2`` and
``slice_utilization_1_3``, whose key is the project's own: they list the
slices' misses of the 62% utilization target, which the project's floorplan
check measures and the sign-off does not. The verdict lines::

    SIGNOFF PASS zmc_slice_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zmc_top_eco4: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3 is the commit that records these runs. The earlier releases keep
their own release runs and configurations; ``make signoff`` builds and signs
off all ten configurations.
