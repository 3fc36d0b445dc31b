Release 1.3: the slice laid out again
=====================================

Release 1.3's first slice (``make eco4``, runs/release_1_3_eco.rst, now out
of the build and run at commit b065685) copied the whole new fan-in cones of
the 167 register inputs whose function changed: 469 gates in, 435 swept. The
first repair round after routing missed setup by 31 ps, and the second
changed about 2,400 cells. The slice came out at 3,874.2 um2 of cells and
taps, 63.50% of its 6,101.2 um2 of rows, against release 1.2's 3,826.3 um2
(62.71%) and the 62% of a fresh floorplan. This record covers the new
layout (``make eco5``), built from commit 5f6c572 in the working tree with 4
threads a layout step; the sign-off of the result is clean run 7
(runs/signoff_clean_7.rst).

Area recovery of the first slice
--------------------------------

Release 1.2's recovery (``eco/area_recovery.tcl``: hold cells out, smaller
drives by repair's power recovery, hold repaired again) was run on the first
1.3 slice as a trial (the script with ``ECO_START`` set to that slice, working
tree of 3091454):

.. list-table::
   :header-rows: 1

   * - step
     - area (um2)
     - rows
   * - start
     - 3,874.2
     - 63.50%
   * - 681 hold cells out
     - 3,821.3
     - 62.63%
   * - smaller drives
     - 3,821.3
     - 62.63%
   * - hold repaired
     - 3,867.9
     - 63.40%
   * - routed and repaired
     - 3,870.1
     - 63.43%

Repair's power recovery changed no cell, and hold repair put back all but
7 um2 of the hold cells. The area sits in the patch and its repair, so the
new layout changes less logic instead.

The patch
---------

``eco/rectify_patch.py`` simulates release 1.2's routed netlist and the
synthesized 1.3 netlist over the same random values of the boundary (flop
and macro outputs, input ports). For a net of the layout it simulates the
net's fan-out cone with the net forced to 0 and to 1, which gives, pattern
by pattern, the values under which every register input of that cone takes
the 1.3 value. Where those values form a function that an existing net, one
gate with an existing net, or a net of the new netlist built from layout nets
of equal value can give, the net is a rectification point. The point that
sets the most register inputs right, then the cheapest, is taken, and the
search repeats. Each register input that the patch can reach is then proved
equal to the new netlist's by Z3; a counterexample becomes a pattern of the
next search.

.. list-table:: Versions of the patch
   :header-rows: 1

   * - version
     - gates
     - what came of it
   * - random values only (4 words of 16,384 patterns; uniform, leaning to
       ones, leaning to zeros)
     - 12
     - 166 register inputs differ. Placed and routed with +0.7 ps, but the
       equivalence checker found no relation for ``u_zone_state.z2_leaves``
       and ``z2_release`` and ended with no answer after 690 s (exit 2)
   * - four more words in which every input takes a common value, with a
       few bits flipped (so that two fields are often equal)
     - 13
     - 167 differ; the same two registers stayed open in the checker
   * - each reached register input proved by Z3 (four searches, three
       counterexamples)
     - 78
     - proved; but the gate added at the end of ``z2_release``'s old logic
       left that path at -75.2 ps, which repair did not mend
   * - the two hand-over registers take their whole new cones
       (``--whole-cones``; two searches, one counterexample)
     - 90
     - proved, and the equivalence checker proves the layout equal to the
       1.3 RTL in 6.6 s. This is the patch of the release

The random values never made a command fill its zone exactly, so the first
two versions were wrong on the term of ``zone_leaves`` that admits such a
command. Even the whole new cone of ``z2_leaves`` first reused a layout net
that agreed with it on every pattern and was not equal; the proof found it.
The patch of the release: one AND gate that joins ``!cpl_full`` (the
completion register's inverted output) to a net with two loads sets 165
register inputs of the ingress, flush queue and map cache right, as the RTL
adds ``!cpl_full`` to ``flush_wanted``; 76 gates give ``z2_leaves`` and 13
give ``z2_release`` their 1.3 functions; 4 load pins move and 8 gates are
swept.

Layout
------

The patch stage (``eco/functional_eco.tcl``) places each new gate at the
median of the cells that it connects to (``ECO_PLACE=median``; the mean,
which the earlier ECOs use, put a gate 11 um off the line of the path that it
joins), routes the touched nets and repairs one round
(``ECO_REPAIR_ROUNDS=1``). Routed, the patch missed setup by 108.7 ps at 77
ends; after the round, by 27.2 ps. A second round of the same repair met
setup by buffering 401 nets and resizing 1,545 cells (3,877.1 um2, 63.55%);
smaller drives then took that slice to 3,841.4 um2 (62.96%) with +10.0 ps.

The release's second stage (``eco/area_downsize.tcl``) starts from the
one-round patch instead:

* Useful skew. A register whose input is short of the 8 ps aim takes a
  ``BUFx2`` ahead of its clock pin, and another while it is still short, as
  long as the paths out of it keep the aim, every input of it (its scan input
  too) keeps the 10 ps hold margin, and its clock comes at most 70 ps later.
  Registers on a path from an input port or to an output port are left out:
  sign-off holds those within 30 ps of the mean arrival, and the slice's
  timing views carry them. 26 registers took 27 buffers: ``z2_release`` 63 ps,
  the others 33 to 43 ps. A trial with a 10 ps aim that also skewed
  registers of the egress on port paths ended at 62.63% too, but with
  -1.3 ps setup and +7.5 ps hold after its repair rounds.
* Setup repair to the 8 ps aim on the starting parasitics.
* Smaller drives. Each cell whose outputs have 25 ps of setup slack takes
  the smallest drive of its family that the updated kit allows (fractional
  drives of logic gates included, of buffers and inverters not), one cell at
  a time on incremental timing. The change stays when the cell's outputs keep
  10 ps, the worst setup and hold slack of the slice get no worse, and no
  slew, capacitance or fanout limit is newly broken. Port buffers, flops, clock
  cells and tie cells keep their masters. 1,020 of 1,291 cells took one.
  A trial with 15 and 5 ps, on the slice after the two-round repair,
  resized only 249 cells, since the first changes took the slack that the
  rest needed.
* The nets of every changed cell are routed again, and repair rounds follow
  on the extracted wires until setup is within 3 ps of the aim and hold
  within 1 ps of its margin; each round aims setup 2 ps above the aim. A
  round that aimed hold 2 ps above its margin took 206 cells (9.4 um2).
  Hold cells out and repaired again, as in release 1.2, gave back 1.3 um2 on
  the slice after the two-round repair and was left out.

.. list-table:: The release's stages (flow's extraction, slow setup, fast hold)
   :header-rows: 1

   * - step
     - area (um2)
     - rows
     - setup
     - hold
   * - release 1.2
     - 3,826.3
     - 62.71%
     - +6.2 ps
     - +10.1 ps
   * - patch placed, routed, one repair round
     - 3,836.0
     - 62.87%
     - -27.2 ps
     - +10.1 ps
   * - useful skew (27 buffers)
     - 3,838.0
     - 62.91%
     - -11.9 ps
     - +10.0 ps
   * - setup repaired to 8 ps
     - 3,839.1
     - 62.92%
     - +7.9 ps
     - +9.9 ps
   * - 1,020 smaller drives
     - 3,819.7
     - 62.61%
     - +7.9 ps
     - +9.9 ps
   * - routed (2,459 nets)
     - 3,819.7
     - 62.61%
     - -4.8 ps
     - +7.7 ps
   * - repair round 1, routed
     - 
     - 
     - -23.9 ps
     - +9.9 ps
   * - repair round 2, routed (final)
     - 3,821.3
     - 62.63%
     - +9.3 ps
     - +9.8 ps

The router left no open net and no violation. The first repair round's
changes, routed, left one path at -23.9 ps, which the second mended. The
top, timed again with the slice's new views, changed one cell and ten nets
(+24.0 ps setup, +13.4 ps hold on its own extraction).

.. image:: ../doc/figures/zmc_slice_eco5.png
   :width: 600

The picture (``make figures-eco5``) shows the 1,178 cells that took another
master in the first highlight colour and the 144 added cells (the patch's
gates, the skew buffers and repair's cells) in the second, over release
1.2's layout.

Checks in the working tree
--------------------------

``make -k eco5-floorplan eco5-flat-timing eco5-slvt eco5-banned-cells
eco5-placed-instances`` on these layouts passed: slice utilization 62.63%,
a listed miss within the 62.63% of ``slice_utilization_1_3``; flat func
timing setup +9.7 ps and hold +8.9 ps, slice to spine setup +30.7 ps; shift
+627.6 and +14.5 ps; SLVT 4.2% in the slice and 8.3% in the top; no banned
cell; 27,603 placed instances a slice, 58,850 in the top, 279,674 in all.

The utilization rule
--------------------

The floorplan check prints utilization with two decimals, and
``checks/listed_utilization.py`` holds a slice to the figure that its row in
``signoff/pending`` gives (``NN.NN% of its rows``). Run on the first 1.3
slice's floorplan log (63.5%) against a row of 62.70% it prints ``FAIL
utilization 63.50%, above the 62.70% that row slice_utilization_1_3 lists``
and exits 1. ``checks/test_listed_utilization.py`` (in CI as
``listed-utilization-test``) holds eleven cases: above the row, equal, just
above, target met with a row left, a miss with no row, a row without a
figure, two rows, a log without the line, a line that does not parse. On
the release 1.2 slice the rule passes within its row of 62.71%.
