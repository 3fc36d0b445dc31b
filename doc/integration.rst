ZMC integration notes
=====================

The ZMC is handed over as one hard block, ``zmc_top``, a 598.32 x 299.16 um
rectangle in ASAP7 with the eight ``zmc_slice`` partitions and its 80 SRAM
macros inside. It sits with the host front end and the AXI4-Lite master to
its west, the flash back end to its east and the read path to its north.
These notes cover what the chip needs to connect it. The ports and their
behavior are given in the ZMC interface.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Clock
     - Functional
     - Shift
     - Source
   * - ``clk_core``
     - 870 ps
     - 10 ns
     - Chip core clock, enters on the south edge at the middle
   * - ``clk_axil``
     - 1740 ps
     - 10 ns
     - ``clk_core`` divided by two outside the block, enters on the south edge
       beside ``clk_core``

The two clocks are related. Their rising edges must be aligned at the ports,
because the block times every path between them as an ordinary path of one
core period, with no synchronizer. Any offset between the two at our ports
beyond the 8 ps hold and 26 ps setup uncertainty must be given to us as clock
latency so that the block's constraints can carry it. There is no
asynchronous clock. In shift mode both clocks run at 100 MHz with
``scan_en`` high.

Inside the block the core trunk is balanced to the slices' registers, so the
block's clock insertion delay is that of its registers, taken from its timing
views at each corner. The views count no driver on any input, the clocks
included: the insertion delay and every arc start at the port with an ideal
edge, and the chip's own clock and data drivers come on top.


Reset sequencing
----------------

Both resets are active low and may be asserted asynchronously. Each is sampled
by two flops of its own clock, and both clocks must run while a reset is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Sequence
   * - Power-up
     - Assert both resets together with both clocks running, for as long as
       the ZMC interface (Resets) asks. Release in either order. The core
       domain then sweeps its memories and the ports open.
   * - After scan
     - Bring ``scan_en`` low, then assert both resets together as at
       power-up, before any functional traffic. Shift leaves both domains at
       random values, and a core reset alone would leave the configuration
       registers random.
   * - Core reset alone
     - Assert ``rst_core_n`` alone. Every zone comes back empty with a new
       generation and the counters are cleared. The flash back end must not
       deliver completions for blocks appended before it, and the host front
       end must take its outstanding commands as lost. Configuration is kept.
   * - AXI reset alone
     - Assert ``rst_axil_n`` alone. The AXI port returns to idle and drops a
       transaction in progress. Configuration and counters are kept, and core
       traffic goes on.

``STATUS`` reads 1 while the core domain is in reset or sweeping, but the AXI
address channels are closed in that time. Firmware that needs to know when the
block is up can simply issue a read and wait for it to be accepted.


Scan chains
-----------

The block has 17 scan chains, shifted at 100 MHz with ``scan_en`` high and
both clocks running. Each core chain first passes through one chain of each
of the four slices of its row, west to east, and then through its own share
of the spine's flops. The ``clk_axil`` chain holds only the register block
and its reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - Chains
     - Clock
     - Path from ``scan_in[i]`` to ``scan_out[i]``
     - Flops
   * - 0 to 7
     - ``clk_core``
     - Chain ``i`` of slices 0 to 3, then 552 or 553 spine flops
     - 2,848 to 2,853
   * - 8 to 15
     - ``clk_core``
     - Chain ``i mod 8`` of slices 4 to 7, then 552 or 553 spine flops
     - 2,848 to 2,853
   * - 16
     - ``clk_axil``
     - Register block and its reset synchronizer
     - 129

The lengths are those of the routed top of run top_scan_order_1 and change
with each synthesis, and the flow's chain report lists every chain's flops in
order. Every scan flop inverts, so a chain of odd length returns its input
inverted (chains 3, 7, 11, 15 and 16 in that run). From the start of a shift
until both resets have acted, the block's outputs are undefined (ZMC
interface, Resets), and after the shift both resets must be asserted together
as in Reset sequencing.


Port budgets
------------

Every port is registered beside its pin. The block's constraints take these
external delays, counted from the mean clock arrival at the block's
registers, with each input driven by ``BUFx4_ASAP7_75t_R`` and each output
loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 18 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Neighbor
   * - ``host_*``
     - ``clk_core``
     - 0 to 350 ps
     - 0 to 350 ps
     - Host front end, adjacent
   * - ``rdp_*``
     - ``clk_core``
     - 0 to 390 ps
     - 0 to 390 ps
     - Read path, north
   * - ``fbe_*``
     - ``clk_core``
     - 0 to 470 ps
     - 0 to 470 ps
     - Flash back end, across the die
   * - ``axil_*``
     - ``clk_axil``
     - 0 to 870 ps
     - 0 to 870 ps
     - AXI4-Lite master

The neighbors must meet the rest of each period on their side, in both
directions, at the slow corner with OCV, and hold at the fast one. Resets and
scan ports are not timed against a neighbor.


Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 12 60 12

   * - Edge
     - Ports
     - Pins
   * - West
     - ``host_cmd_*``, ``host_resp_*``, all ``axil_*``, at the spine's west
       end (y 114.48 to 184.68 um)
     - 308
   * - East
     - ``fbe_cpl_*``, ``fbe_fill_*``, ``fbe_flush_*``, at the spine's east end
       (y 114.48 to 184.68 um)
     - 646
   * - North
     - ``rdp_lkp_*``, ``rdp_res_*``, within the middle channel
       (x 294.168 to 304.176 um)
     - 164
   * - South
     - ``clk_core`` at the middle of the edge (x 299.172 um), ``clk_axil``,
       ``rst_core_n``, ``rst_axil_n``, ``scan_en``, ``scan_in``, ``scan_out``
       within 10 um of it
     - 39

Pins are on the horizontal layers M4 and M6 on the west and east edges, and
on M5 alone on the north and south edges, one a track and clear of the
block's M5 supply straps. The block uses M1 to M7 for signals and M8 and M9 for its
power mesh.


Power
-----

The block has one supply, VDD, and one ground, VSS. They are brought in on the
top's M9 at bump sites on a 50 um pitch for each rail, over the whole block,
VDD at odd multiples of 25 um in x and y and VSS at even ones. The M8 and M9
mesh carries them to the spine and, through M7 straps and their vias, to each
slice's M6 straps. The block's static IR drop budget is 3%, split 1.0% inside
a slice and 2.0% in the top's grid. Drop outside the block, in the package and
bumps, is the chip's to budget. The macros draw 12.8 mW a slice at full
activity, 102.4 mW in all, and the cell power at full load and at idle is
given with the hand-off.


Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff``, one folder a release and level: ``pre_update/zmc_slice``,
``pre_update/zmc_top``, ``eco/zmc_slice`` and ``eco/zmc_top`` for release 1.0,
``release_1_1/zmc_slice`` and ``release_1_1/zmc_top`` for release 1.1, and
``release_1_2/zmc_slice`` and ``release_1_2/zmc_top`` for release 1.2. The file names
are the same in each, and each folder has a ``MANIFEST.txt`` with the sums.
``pre_update`` is the layout signed off under the installed kit. ``eco`` is
the same layout after the kit-update ECO (ZMC specification, Kit update),
signed off under the updated kit. Outline, pins, pin order and macros are
the same in both, and the slice's abstract is identical.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents and how it is made
   * - ``6_final.odb``, ``6_final.def``
     - Routed database and its DEF, written by the route stage (``pre_update``)
       or the ECO stage (``eco``)
   * - ``6_final.gds``
     - The routed DEF streamed with the kit's cell layouts. The top's GDS
       holds its slices' GDS of the same release. The kit has no layout for
       the SRAM macros, which stay empty cells.
   * - ``zmc_slice.lef``, ``zmc_top.lef``
     - Abstract of each level. Every layer that the level uses is blocked
       over its outline.
   * - ``*_slow.lib``, ``*_fast.lib``, ``*_typical.lib``
     - Timing views at SS, FF and TT, each written in a session with its
       corner alone, from the extracted parasitics and the ``func``
       constraints without their driving cell, with the scan enable left free
       so that one view serves both modes. The ``eco`` views are
       timed with the updated kit.
   * - ``6_final.v``
     - Final netlist without fill and tap cells
   * - ``6_final.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so one
       file serves every corner. The ``eco`` file is extracted with the
       updated rules.
   * - ``*_func.sdc``, ``*_shift.sdc``
     - Constraints for the ``func`` and ``shift`` modes

Figures that involve the SRAM macros rest on their typical-only Liberty and
are estimates.

ECO change counts
~~~~~~~~~~~~~~~~~

The counts come from the sign-off's frozen check of each ECO layout against
its pre-update database.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - ``zmc_slice``
     - 6
     - 0
     - 30
     - 8
     - 31
   * - ``zmc_top``
     - 188
     - 0
     - 207
     - 0
     - 430

The resized cells are the banned SLVT flops and clock gates swapped for
their LVT twins (27 in a slice, 180 in the top) and the cells that hold
repair resized. The added cells are hold buffers; in the top, the router's
hold repair pads the narrow-hold ends of the spine. Nothing was moved in
the top: its new buffers went into free sites. The counts are those of the
clean sign-off run (runs/signoff_clean_2.rst) on commit 20f7640, in which
all four configurations gave SIGNOFF PASS.


Release 1.1
-----------

Release 1.1 changes one function: fair page reservations between the zones
of a cache set (ZMC interface, Page reservations; release 1.0 is an erratum
there). It is a functional ECO of the slice on release 1.0's routed ECO
database under the updated kit, and the top is the release 1.0 ECO top timed
again with the slice's new views. For chip integration:

* Outline, pins, pin order and the slice's and top's abstracts are those of
  release 1.0. The slice's LEF is byte for byte the frozen one.
* The timing views, netlists, SPEF and GDS of both levels are issued again in
  ``build/handoff/release_1_1``. Port budgets and constraints are unchanged.
* Each slice chain is 34 flops longer (608 or 609 flops), so core chains 0
  to 15 are 136 flops longer than the table in Scan chains gives, and the
  ``clk_axil`` chain is unchanged. The flow's chain reports give the order,
  ``build/zmc_slice_eco2/reports/scan_chains.txt`` for the slice.
* The top's own repair for the new views resized or added 10 cells.

The change counts of release 1.1 are the sign-off's frozen-check figures of
``zmc_slice_eco2`` and ``zmc_top_eco2``. For the slice they are 1,141 cells
added, 14 removed, 141 resized, 56 moved and 7,550 nets rerouted (its
SIGNOFF PASS run, runs/signoff_zmc_slice_eco2.txt). For the top they are
10 cells added, none removed, resized or moved, and 26 nets rerouted (its
SIGNOFF PASS run, runs/signoff_zmc_top_eco2.txt): the added cells are the
top's hold and setup repair for the slice's new views. The run record
runs/eco_2.rst gives the flow's own counts (1,307 cells added, moved or
resized in the slice and 10,233 nets routed again, 10 cells in the top).

The top's sign-off slack is that of release 1.0's ECO (+24.2 ps setup,
+13.3 ps hold): its worst paths lie in the spine. The slice's own slack fell
from +30.8 to +14.3 ps setup and rose from +7.7 to +9.0 ps hold, and flat
timing across the levels went from +18.5 to +4.1 ps setup (func) with hold
+9.0 ps (+8.2 before); shift gives +627.6 ps setup and +14.5 ps hold. The
worst flat setup path is inside a slice; the paths across the slice's edge
keep 57.9 ps or more.


Release 1.2
-----------

Release 1.2 recovers area in the slice after release 1.1's functional ECO.
The function, RTL, constraints, outline, pins, pin order and macros are those
of release 1.1, and the slice's abstract is byte for byte the frozen one. Only
cell sizes and buffers changed: 980 hold cells came out, 3,916 cells took a
smaller drive or a higher Vt (1,929 of them now have a fractional drive, which
the kit update allows for logic gates but not for buffers and inverters), and
hold was repaired again with 580 new hold cells. The top was timed again with
the slice's new views and changed 8 cells. For chip integration:

* The timing views, netlists, SPEF and GDS of both levels are issued again in
  ``build/handoff/release_1_2``. Port budgets and constraints are unchanged.
* Scan chains keep release 1.1's order and lengths; the slice's chain report
  is still ``build/zmc_slice_eco2/reports/scan_chains.txt``.
* The slice's output paths to the spine have less slack than in release 1.1,
  because repair gave away what they had to spare against the slice's output
  budgets. Flat timing across the levels still meets them by +21.4 ps (func),
  against +57.9 ps before. The worst flat paths are inside the slices, at
  +6.1 ps setup and +8.1 ps hold in func (+4.1 and +9.0 ps in release 1.1).
* Cell power falls a little: a slice's leakage goes from 1.312 to 1.308 mW and
  its full-load power, macros included, from 60.04 to 59.96 mW.

The slice uses 62.7% of its rows, down from 64.5%, and still misses the 62%
of a fresh floorplan by 44 um2 of cells (runs/area_recovery_1.rst). The change
counts are the sign-off's frozen-check figures of ``zmc_slice_eco3`` and
``zmc_top_eco3`` against release 1.1's routed databases.


Release 1.3
-----------

Release 1.3 mends two rules of the slice (ZMC interface, Page reservations
and Flushes): a zone that becomes full, or whose command is answered with
status 2, lets go of its set's refused-zone record and its waiting flag, and
the flush engine no longer issues while a completion waits in its boundary
register. It is a functional ECO of the slice on release 1.2's routed
database under the updated kit, and the top is release 1.2's top timed again
with the slice's new views. For chip integration:

* Outline, pins, pin order, macros and both abstracts are those of release
  1.2, and the slice's LEF is byte for byte the frozen one.
* The timing views, netlists, SPEF and GDS of both levels are issued again in
  ``build/handoff/release_1_3``. Port budgets and constraints are unchanged.
* Scan chains keep release 1.1's order and lengths. The slice's chain report
  is ``build/zmc_slice_eco5/reports/scan_chains.txt``, equal to release 1.1's.
* The ECO added no flop. One gate mends the flush engine's request, and 89
  gates give two registers of the zone state their new functions. 26
  registers inside the slice, none on a port path, are clocked 33 to 63 ps
  later than the tree gives them (useful skew, 27 clock buffers), and 1,020
  cells took a smaller drive. Registers on port paths keep their clock,
  which sign-off holds near the mean arrival; the timing views are written
  again from the new slice, one corner a session.

The slice uses 62.63% of its rows, against release 1.2's 62.71% and the 62%
of a fresh floorplan (runs/release_1_3_layout.rst).
