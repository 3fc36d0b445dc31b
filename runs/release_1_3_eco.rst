Release 1.3: a full zone's record and the flush engine's slots, by functional ECO
===================================================================================

Release 1.3 mends two faults of release 1.2's RTL and is laid out as a
functional ECO on release 1.2's routed databases (``make eco4``). It also
writes the top's timing views without the input driver, gives the routed top
a slack check in CI, and has CI build and test the delivered RTL. Figures
below are from the working tree of the commits that add this record, with 4
threads for each layout step, unless a row names another run.

The two faults
--------------

**Full zone.** ``gives_up`` excluded full zones and ``own_release`` fired
only on an admission with a new page, so a recorded zone filled by an append
that needed no new page (``ZONE_CAP`` lowered to 230 under a zone at ``wp``
200) kept its set's record, and its status 2 retry did not release it. The
set's other zones were then answered status 6 for every new page until the
zone was reset or finished, and a waiting zone filled that way and later
handed the record did the same. Status 2 now releases the record and the
zone's waiting flag as status 1 and 3 do, and so does an admission that takes
``wp`` to ``ZONE_CAP`` (two terms of ``zone_leaves`` in S1, no register
changed).

**Flush credits.** A completion raises its request only with two flush
credits free, and the flush engine issued with one whenever no request was
raised. A completion that waited with one credit free lost it to the engine,
which then took each credit as it came back, so the completion seldom saw two
until the engine stopped. The engine now issues only while the completion
boundary register is empty (one gate in ``zmc_ingress``). Commands and
lookups wait only for their response buffers and a fill for one credit, as
the engine does, so none of them can lose a slot to it.

Both mends and their tests are in ``eco/full_zone_flush_slots.patch``,
applied after ``eco/fair_reservation.patch`` to the copy of the frozen
sources (``eco/release_1_3.mk``).

============================================  ==============================  ==============================
check                                         release 1.2 RTL                 release 1.3 RTL
============================================  ==============================  ==============================
``test=full_zone``                            FAIL, 240 errors over 24 zones  PASS, 14,757 checks
``test=flush_credits``, FLUSH_LOW 128         least window 311                least window 498
``test=flush_credits``, FLUSH_LOW 0           least window 56                 least window 498
same, engine off, before the write            498                             498
lookups at the full rate, engine running      0 engine pages                  0 engine pages
three new Python model tests                  fail                            pass
============================================  ==============================  ==============================

The Murphi models carry both rules behind switches: ``protocol_capacity``,
``protocol_three_zones_capacity`` and ``pipeline_completion_waits`` pass with
the new rules, and ``protocol_full_keeps_record`` and
``pipeline_engine_takes_credit`` fail with the old ones, as they must. The
pipeline model has no arbitration, so it shows the engine taking the credit,
not the rate.

Counted at the ports, a 1000-cycle window that starts just after an append
was taken beside a completion holds 498 even with the engine off, on either
RTL, because the boundary registers let the ports run two transfers ahead of
the issue slots; the flush-credit run allows those two, and the interface's
Throughput section says so. ``make bench-new-on-1.1`` builds the 1.3 bench on
the 1.1 RTL and requires each new run to fail there on its own check.

The sign-off takes at most twelve bench runs, so its configurations run the
full-zone run after ``refusals`` (``+full_zone``) and the flush-credit run
after ``completions`` (``+flush_credits``), each after both resets.

A mutant that the first bench left
----------------------------------

The sign-off's mutant check of the first 1.3 slice left one survivor beside
the new code: the engine granted together with any other request
(``'!any_request'`` stuck at 1). The flush-credit run now writes both
thresholds to 0 while lookups of one zone's mapped blocks take every issue
slot, and requires no engine page in 1,000 cycles of them and every dirty
line flushed once they stop. The mutant then answers 70 lookups with another
line's address. Lookups of unwritten blocks, tried first, never read the
cache and did not see it.

The patch, and a first layout that was not equal to its RTL
-----------------------------------------------------------

``eco/cone_patch.py`` compares every sink of release 1.1's netlist and the
1.3 netlist by random simulation and brings the cones of those that differ
into release 1.2's routed slice. The first 1.3 slice, made with 64 words of
64 patterns as release 1.1's was, failed both the equivalence check and the
sign-off's ``equiv``, ``rtl`` and ``gatesim`` (90 of 4,866 registers,
the ingress's S1 payload registers and the flush credits among them; the
full-zone run failed on its netlist). The engine's new condition changes those
registers' next state only when no other request is raised and a completion
waits, which the patterns reached for 85 sinks and missed for 82. The patch
generator now takes the patterns of a word as an option, and release 1.3 uses
4,096 (64 words, 262,144 patterns): it finds 167 changed sinks, the same set
as with 1,024, and the patched netlist is proved equal to the 1.3 RTL.
Release 1.1's patch keeps its width and is unchanged.

Two smaller faults of the ECO scripts came to light on the way. The second
functional ECO's cells took the first one's names (``eco2_cell_0`` exists),
so both scripts now take a prefix. A new gate whose nets all have more than
40 pins got no start location; it now goes to the mean of the drivers on its
nets. At the top, repair took the wires off nine nets without changing a
cell, so no detailed route ran and extraction stopped on open nets; every
signal net without a wire is now routed again too. The earlier releases'
ECO stages gave the same summaries after these changes.

Layout
------

``make -j 3 eco4 top-eco4-views equiv-slice-eco4`` on the working tree of
ff49580, with the patch and scripts of clean run 6:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - changed sinks (register, macro and port inputs), of 11,040 compared
     - 167 (125 in the ingress, 27 in the map cache, 12 in the zone state,
       3 in the flush queue)
   * - gates of the new cones added, and inverters
     - 428 and 41
   * - nets of the new cones taken from the layout
     - 356
   * - gates swept, dead after the change
     - 435
   * - new flops, and flops added to the scan chains
     - 0 and 0

.. list-table::
   :header-rows: 1

   * - stage
     - setup (slow)
     - hold (fast)
   * - slice, repair round 1
     - -31.1 ps
     - +10.1 ps
   * - slice, repair round 2 (final, 2,408 cells changed)
     - +15.6 ps
     - +7.8 ps
   * - top, after repair (2 cells)
     - +24.0 ps
     - +13.4 ps

These are the flow's own figures. The slice routed with no violation and no
open net; 2,866 cells were added, moved or resized and 15,615 nets routed
again. The slice's abstract is byte for byte the frozen one. The slice went
from 3,826 to 3,874 um2 of cells and taps, 63.5% of its rows.

Sign-off (clean run 6, runs/signoff_clean_6.rst)
------------------------------------------------

=====================================  ==========================  ==========================
figure                                 release 1.2                 release 1.3
=====================================  ==========================  ==========================
slice setup / hold                     +15.2 / +7.9 ps             +26.4 / +6.8 ps
top setup / hold                       +24.2 / +13.3 ps            +24.2 / +13.3 ps
flat func setup / hold                 +6.1 / +8.1 ps              +12.3 / +7.1 ps
slice to spine setup (flat)            +21.4 ps                    +26.8 ps
drop, slice + top                      2.572%                      2.577%
slice leakage                          1.308 mW                    1.329 mW
slice full-load / idle cell power      10.37 / 0.153 mW            10.55 / 0.178 mW
block idle power                       3.84% of 91.75 mW           4.00% of 93.15 mW
SLVT share, slice / top                3.9% / 8.3%                 10.1% / 8.3%
slice utilization                      62.7%                       63.5%
placed instances, block                278,585                     282,315
=====================================  ==========================  ==========================

The sign-off's frozen check against release 1.2's slice counts 901 cells
added, 435 removed, 1,851 resized and 330 moved, and 12,252 nets rerouted.
Equivalence of the routed 1.3 slice with the 1.3 RTL is the sign-off's
``equiv`` and ``rtl``, and the equivalence checker proves it too
(``make equiv-slice-eco4``).

Timing views of the top
-----------------------

The top's functional constraints set a BUFx4 driving cell on every input,
clocks included, and its timing views were written from them. The
constraints now leave the driver out when ``timing_view`` is set, as the
slice's do, and ``flow/top/views.tcl`` sets it. To see what the driver had
done, the slow and fast views of the routed release 1.0 top were written
both ways: they are byte for byte the same. The router's timing model tables
every arc against the input transition, so the driving cell never entered
the views. Every hand-off set's views were written again by clean run 6
(``make handoff``).

Route check of the top
----------------------

The top's route stage now writes ``reports/route_summary.txt`` and ``make
top-route-check`` fails on an unrouted net, a router or antenna violation,
negative slack that ``signoff/pending`` does not list under
``zmc_top:slack``, a missing or short summary or a slack that is not a
number. Its test was run on four summaries: the real one passes, and one
with ``setup_slow -1.2``, one without ``hold_fast`` and one with ``hold_slow
inf`` each fail (exit 1); with a pending row the negative one passes. In CI
the routed release 1.0 top gives setup +34.9 ps (slow) and hold +10.0 ps
(fast).

CI
--

CI now also runs ``make model-1.3``, ``make bench-1.3`` and ``make
bench-new-on-1.1``, and the sign-off command's source checks on the two 1.3
configurations beside release 1.0's, four runs at four cores each. ``.ci/run``
in a fresh clone of ff49580 with an empty HOME passed all 24 steps in 1,282 s
(07:35 to 07:57 UTC), on a machine that was also running clean run 6; the
source checks took 743 s of it, the 1.3 bench steps 129 s. A first CI run
of 97ed287 failed the source-check step: the 1.3 configurations' corners read
the updated kit's derived Liberty, which a fresh checkout had not built yet;
92cec39 makes those runs wait for it. ``.ci/run`` of b065685, with the machine to
itself, passed all 24 steps in
1,470 s (09:47 to 10:12 UTC), the source checks 733 s of it.

Models, and what was not run
----------------------------

``make model`` ran on the merged tree of 4a75d17 from 08:46 to 09:12 UTC,
beside the top's release run: all 29 runs gave their expected outcome
(rc 0). ``pipeline_completion_waits`` took 249 s of the 300 s limit and
``protocol_three_zones_capacity`` 193 s, so a slower machine could time them
out, which the rule reports as a failure. The gate-level bench runs the reset runs and
the bystander phase on the 1.3 netlists, not the two new runs, which the
sign-off's ``gatesim`` runs on the routed netlist inside ``refusals`` and
``completions``.
