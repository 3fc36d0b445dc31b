Coverage and mutants 1: both levels
===================================

The sign-off command measures line and branch coverage of the RTL over all
twelve bench runs together, and draws 30 mutants over all modules and 20 more
in control logic, each of which some run must catch. The slice is measured
where it stands in the top's bench, and a mutant of the top may sit in any of
the eight slice instances. We ran both levels with ``--only coverage,mutants``
on commit 47b8ad4, first with the bench as committed and then with the bench
changes below.

Results
-------

::

    zmc_top   lines 100 % (at least 90), 842 of 842 covered
    zmc_top   branches 100 % (at least 90), 414 of 414 covered
    zmc_top   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    zmc_top   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    zmc_slice lines 100 % (at least 90), 618 of 618 covered
    zmc_slice branches 100 % (at least 90), 312 of 312 covered
    zmc_slice all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    zmc_slice control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

=========  ===================  ========  ========  ===========  ===========
Level      Bench                Lines     Branches  Mutants all  Control
=========  ===================  ========  ========  ===========  ===========
zmc_top    before               100 %     100 %     22 of 30     16 of 20
zmc_top    after                100 %     100 %     29 of 30     19 of 20
zmc_slice  before               100 %     100 %     27 of 30     17 of 20
zmc_slice  after                100 %     100 %     30 of 30     17 of 20
=========  ===================  ========  ========  ===========  ===========

Coverage was already complete, so no exclusion is needed. The top failed its
mutant bar (22 of 30 against 26). Most survivors sat in a slice whose
behaviour the bench checked exactly in one or two other slices only, or where
the random runs check no more than a range. The victim order and the
refused-zone record were tested in a single slice, retry on a queued page in
slices 5 and 6, and ``FILL_DROPPED`` exactly only in the lookups run. The
durable pointer was seen only through the model's bounds, so a gap finder
that put it back by two blocks for one completion went unseen. The flush
engine never ran while other requests were waiting.

New tests
---------

Every new phase runs in all eight slices and checks exact outcomes.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - Phase and checks
     - Mutants answered
   * - ``test=lookups``
     - Three sets of every slice. Four clean lines and four dirty lines,
       each used in a set order, then a new page that must evict the least
       recently used unpinned line, seen by lookups that miss or stay mapped.
       The dirty victim goes into a stopped flush port and must answer retry,
       while the same page of another zone must miss. Both evicted pages are
       filled back to back with a third fill, must be taken without a count
       in ``FILL_DROPPED`` and must evict the older of the two lines left. In
       the third set every way is pinned, the last line by a completion in
       extent 2 alone, and a fill must be dropped and counted
     - top 0, 4, 24, 26, 27, 30, 99, 109, slice 12
   * - ``test=refusals``
     - The refused-zone record in set 50 of every slice. The recorded zone
       must be admitted past its own record once the count allows, and the
       other zones refused
     - top 107
   * - ``test=completions``
     - One lap of a zone in every slice completed in order, with a lookup of
       the block just completed (mapped) and of the next one (in flight)
       after each completion, 16 cycles away from it. Then the window's end
       is crossed onto a hole at a different position per slice (195, 1, 64,
       127, 128, 254, 63 and 200)
     - top 9, slice 3
   * - ``test=config``
     - ``FLUSH_HIGH`` 1 and ``FLUSH_LOW`` 0 for 2,000 cycles of random
       traffic with lookups below ``dp``, so that the flush engine competes
       for issue slots
     - slice 22

Two step kinds were added to the bench, a counter read taken as a mark and a
later read that must equal the mark plus a given count.

Each new check was seen to fail on a mutant before the full check was run
again, with the sign-off's mutated netlists built into our own copy of the
bench. For example::

    lookups least recently used clean line evicted: lookup zone 1860 block 0: status 0, expected 3
    lookups fills taken into victims: register 00000030 moved by 2, expected 0
    flush zone 339 page 0 gen 0 mask 0100: extent 2 above the durable pointer 0
    completions, durable pointer in order: lookup zone 1446 block 245 answered 1, expected 0
    completions, durable pointer across the window's end: lookup zone 1442 block 706 answered 1, expected 0
    command tag 00b1 op 0 zone 1426 blocks 1 offset 0 (wp 0, dp 0..0, state 0): status 6, legal 0000001
    flush zone 1938 page 0 gen 0 mask 0001: extent 0 base 007e7ad19, expected 50b1ca652

The unmutated bench passed the four changed runs from zeros and all ones,
and from random starts with three seeds.

Run time
--------

The changed runs grew from 33,260 to 111,618 core cycles together, and all
twelve from 241,172 to 319,530. ``make bench`` now takes 6.3 s for its runs
(3.8 s before), and the runs of the sign-off's coverage build 15.4 s (8.9 s
before). The
mutant check of the top took 517 s instead of 744 s, since fewer mutants ran
to the end of every run.

Survivors
---------

No test can catch the five mutants left, because each changes no output of
the top.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mutant
     - Why no input shows it
   * - top 7
     - An admitted append that leaves the zone open writes state 3 instead of
       1. The state is read only to compare it with full (2), so 3 acts as
       open, and the state bits never leave the zone word
   * - top 103, slice 96
     - ``s1_slot`` and ``s1_offset`` also load on cycles without an issue.
       Issue happens only on even cycles, every reader of these fields takes
       them only while ``s1_valid`` is high, and that is exactly the cycle
       after an issue, before the extra load
   * - slice 104
     - The root clock gate of the slice stays open. The flops it would stop
       hold values that the design does not use, except the data of
       ``aresp``, ``lres`` and ``flush``, which change while their valid is
       low. The spine registers take slice data only with its valid, so
       nothing reaches a top port
   * - slice 106
     - The sweep writes the set flags during its counts 64 to 255 instead of
       0 to 63, which still writes every set before the sweep ends, and no
       operation issues during the sweep

Not checked
-----------

The netlist runs were not repeated, and they will take longer in proportion
to the added cycles. The crossing of the window's end is sampled at one
position per slice, since each sample needs a full lap of completions, so the
lower gap finder is not covered position by position as the upper one is.
