Release 1.2: area recovery of the release 1.1 slice
===================================================

Release 1.1's functional ECO left the slice at 64.5% of its rows, against
the 62% that the floorplan was sized for. The outline, pins, macros and
function stay as they are, so the area has to come back out of the routed
1.1 slice by sizing and buffering alone. The floorplan check counts cells
and taps over 6,101 um2 of rows, so 62% is 3,782.6 um2, and the 1.1 slice
(3,935.8 um2) is 153 um2 over it.

Figures below are from the working tree of commit f115d8c (the stage's
log line corrected since, with the same layout), with 4 threads
for each layout step: ``make area-split`` (the class table), ``make
area-trials`` (the trials) and ``make eco3 top-eco3-views`` (the ECO).

Where the area is
-----------------

``eco/area_split.tcl`` splits the cells and taps of a routed slice by class
and times it on its own extraction at SS and FF, with both modes. A cell
counts as having spare slack when its outputs have at least 25 ps of setup
slack (3% of the period). For those cells the table gives the area that the
smallest drive of the same function and Vt would save, first within the
flow's cell set (no fractional drives, as the kit's reference flow) and then
with the fractional drives of logic gates, which the kit update does not
ban (it bans those of buffers and inverters). The last column is the area of
the buffers of repair with spare slack, the most that taking them out could
give.

.. list-table:: Cell area (um2) by class, release 1.0 ECO slice against release 1.1
   :header-rows: 1

   * - class
     - 1.0 ECO cells
     - 1.0 ECO area
     - 1.1 cells
     - 1.1 area
     - 1.1 smaller drive, flow's cells
     - 1.1 smaller drive, fractional logic
     - 1.1 buffers with spare slack
   * - flops (all scan flops)
     - 4,593
     - 1,676.6
     - 4,865
     - 1,777.2
     - 0
     - 0
     - 0
   * - logic, drive 1
     - 9,550
     - 1,153.0
     - 9,912
     - 1,198.0
     - 0.8
     - 52.1
     - 0
   * - logic, drive 2 and up
     - 3,120
     - 380.8
     - 3,275
     - 400.2
     - 6.2
     - 17.8
     - 0
   * - inverters of synthesis (mostly after flop outputs)
     - 4,278
     - 192.9
     - 4,276
     - 193.0
     - 4.9
     - 4.9
     - 0
   * - hold cells
     - 1,052
     - 83.7
     - 1,069
     - 85.0
     - 7.1
     - 7.1
     - 0
   * - buffers of repair
     - 776
     - 78.6
     - 795
     - 80.9
     - 21.3
     - 21.3
     - 76.6
   * - inverters of repair
     - 802
     - 52.0
     - 1,106
     - 65.4
     - 15.6
     - 15.6
     - 0
   * - port buffers
     - 650
     - 47.5
     - 650
     - 47.5
     - 0.1
     - 0.1
     - 0
   * - clock buffers and gates
     - 355
     - 46.7
     - 355
     - 46.7
     - 0
     - 0
     - 0
   * - taps
     - 1,433
     - 41.8
     - 1,433
     - 41.8
     - 0
     - 0
     - 0
   * - total
     - 26,609
     - 3,753.6
     - 27,736
     - 3,935.8
     - 56.0
     - 118.9
     - 76.6

The flops are 45% of the slice's cell area, and the 272 flops of the 1.1
logic (the 64 sets' waiting flags and their pipeline copies) alone are
99 um2 of the 182 um2 that release 1.1 added. Every flop is already the
smallest scan flop (``SDFHx1`` but for 72 larger ones). Nearly all logic has
25 ps to spare, but within the flow's cell set almost every gate is at its
smallest drive already: downsizing there gives at most 56 um2. With the
fractional drives of logic gates (``NOR2xp33``, ``NAND2xp5``, ``OAI22xp5``,
``XOR2xp5`` and the like) the bound doubles to 119 um2. The buffers of
repair look like 77 um2 more, but 671 of the 794 drive more than four loads:
they are the fanout trees of wide selects, not chains. Hold takes 85 um2.

So the table pointed at three methods, which were tried in that order:
smaller drives by slack, hold repair done again with the least cells, and
buffers taken out with repair of what that breaks. No single one reaches
153 um2, and even the sum of the bounds is only just above it.

Trials
------

``eco/area_trials.tcl`` runs each method on the 1.1 slice, timed on its
extracted wires, without routing. Repair keeps 10 ps of setup in hand while
it gives slack away, and hold is repaired to the flow's 10 ps margin on the
ends that miss it.

.. list-table:: Trials on the release 1.1 slice (before routing)
   :header-rows: 1

   * - trial
     - area (um2)
     - rows
     - setup
     - hold
   * - start (release 1.1)
     - 3,935.8
     - 64.51%
     - +3.6 ps
     - +10.0 ps
   * - smaller drives, flow's cells
     - 3,917.2
     - 64.20%
     - +6.3 ps
     - +10.1 ps
   * - smaller drives, fractional logic gates allowed
     - 3,858.8
     - 63.25%
     - +7.2 ps
     - +10.1 ps
   * - hold cells out, smaller drives (fractional), hold repaired again
     - 3,821.5
     - 62.63%
     - +8.3 ps
     - +10.1 ps
   * - the same with a hold margin of 5 ps
     - 3,802.3
     - 62.32%
     - +8.2 ps
     - +5.1 ps
   * - the same and 764 buffers with 25 ps of setup slack out
     - 3,904.8
     - 64.00%
     - -426.9 ps
     - +2.2 ps
   * - the same and 657 buffers with 40 ps of setup and 30 ps of hold out
     - 3,959.1
     - 64.89%
     - -144.1 ps
     - +6.0 ps

Smaller drives within the flow's cells gave 19 um2, because the gates are
at their smallest drive already. The fractional drives of logic gates gave
77 um2. Taking out all 1,069 hold cells (85 um2) and repairing hold again
after the sizing, which made many short paths slower, needed 47 um2 of new
hold cells, a net gain of 38 um2.

Taking out buffers of repair by their slack does not work. The buffers with
spare setup slack are mostly fanout trees; without them the drivers see
their whole loads, setup fell by up to 20 ns, and repair put buffers back
for slew and fanout (44 to 64 um2) without closing setup. Bounding their hold
slack as well only kept fewer of them out. Repair then also needed more
hold cells than before, since the buffers had been giving short paths their
delay. Both trials ended larger than they started.

A hold margin of 5 ps would take 19 um2 more, but the margin covers the flat
timing, which reads hold inside a slice a little worse than alone, and the
routing of the changed nets, which took 5 ps of it in the ECO below. It
stays at 10 ps. Even at 5 ps the slice would be at 62.3%.

A cheaper form of the 1.1 logic was considered and not tried. The waiting
flags are four a set, one for each zone, and the hand-over reads all four of
a set at once, so they cannot move into the zone-state register file, whose
single port reads one zone's word. Coding the record and the flags of a set
together (at most 33 states, 6 bits instead of 7) would save 64 flops, about
23 um2 with the narrower read, not enough alone, and it would change the
architecture and need its own review and proof of the coding.

The ECO
-------

``eco/area_recovery.tcl`` does the hold-cell and fractional-drive trial on
the routed database. The 441 cells of the paths within 20 ps of the clock
are kept as they are, among them release 1.1's flat critical
path (``u_zone_state.z2_wp[0]`` to ``u_map_cache.m3_pin[3]``). Repair may
only size cells and add or take out buffers and inverter pairs; port
buffers stay. The frozen cells keep their places, the new hold cells are
legalized around them, the nets of every changed cell are routed again, and
repair rounds on the extracted wires follow until setup is within 1 ps of
the 5 ps aim and hold within 1 ps of its margin.

.. list-table::
   :header-rows: 1

   * - step
     - area (um2)
     - rows
     - setup (slow)
     - hold (fast)
   * - release 1.1 routed slice
     - 3,935.8
     - 64.51%
     - +3.6 ps
     - +10.0 ps
   * - 980 hold cells out
     - 3,857.5
     - 63.23%
     - +3.6 ps
     - -16.4 ps
   * - smaller drives
     - 3,781.3
     - 61.98%
     - +4.5 ps
     - -16.4 ps
   * - hold repaired
     - 3,822.9
     - 62.66%
     - +4.5 ps
     - +10.1 ps
   * - routed (9,573 nets)
     - 3,822.9
     - 62.66%
     - +3.9 ps
     - +4.7 ps
   * - repair round 1, routed
     - 3,826.3
     - 62.71%
     - +6.2 ps
     - +10.1 ps

These are the flow's own figures on its extraction. The router left no
violation and no open net. Against release 1.1, 711 cells were added (580
hold cells and 131 buffers and inverters of setup repair: 484 ``BUFx2``, 104
``BUFx4``, 110 inverters and 13 others), 980 removed and 3,916 changed
master: 2,206 in size alone, 1,182 in Vt alone (to a higher Vt, which
repair prefers for leakage) and 528 in both. 1,929 cells now have a
fractional drive. The top, timed again with the slice's new
views, changed 8 cells and 16 nets and has +20.1 ps setup and +13.4 ps hold
on its own extraction.

Of the 1,069 hold cells, 89 lie on the kept paths and stay; the other 980
came out. A first version of the stage printed 1,069 as removed, the count
of the hold cells it named; it now counts the cells that went, with the same
layout.

The first routing pass took hold from +10.1 to +4.7 ps, and the flat timing
of that layout read +3.0 ps of hold into a data memory, so the stage now
repairs until hold is back at its margin. The repair round also lifted setup
from +3.9 to +6.2 ps.

.. image:: ../doc/figures/zmc_slice_eco3.png
   :width: 600

The picture (``make figures-eco3``) shows the 3,916 cells that took another
master in the first highlight colour and the 711 added cells in the second,
over the unchanged layout.

Result
------

The project's checks on the new layouts, run as ``make -k eco3-banned-cells
eco3-slvt eco3-placed-instances eco3-floorplan eco3-flat-timing``:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - slice utilization, floorplan check of a fresh floorplan
     - 64.5%
     - 62.7% (FAIL against 62%, listed in ``signoff/pending``)
   * - flat func timing
     - setup +4.1 ps, hold +9.0 ps
     - setup +6.1 ps, hold +8.1 ps
   * - flat shift timing
     - setup +627.6 ps, hold +14.5 ps
     - setup +627.6 ps, hold +14.5 ps
   * - slice to spine setup, flat
     - +57.9 ps
     - +21.4 ps
   * - SLVT share
     - slice 5.4%, top 8.3%
     - slice 3.9%, top 8.3%
   * - banned cells
     - 0
     - 0
   * - placed instances
     - 27,736 a slice, 280,731 in all
     - 27,467 a slice, 278,585 in all

The slice's outputs to the spine lost 36 ps of flat setup slack: their
paths had that much to spare against the slice's output budgets, and repair
gave it away. They still meet it by 21.4 ps.

The slice is at 62.7%, 0.7 points above the target, with 44 um2 still to
find. It stays open in ``signoff/pending`` as ``slice_utilization_1_2``. The
area that remains sits in the flops and in logic at its smallest drive; the
next step would be the logic itself, either the coding above or a
floorplan of the next release sized for the 1.1 logic.
