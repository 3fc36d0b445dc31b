ZMC specification
=================

The zone map cache (ZMC) is the part of the SSD controller that hands out
zone-append addresses, keeps track of which blocks of each zone the flash has
programmed, and caches each zone's extent map. The host front end sends it
append, write, reset and finish commands. The flash back end sends program
completions, which finish out of order, and map pages that the read path asked
for. The read path sends lookups. The ZMC answers each command with the
assigned address or a refusal, answers each lookup with a physical address or
the reason it has none, and writes dirty map pages back to the flash back end.

Three properties hold at all times. A zone's durable pointer moves only over a
contiguous run of programmed blocks. A map page is flushed only with extents
below that pointer. Append addresses within a zone are unique and never pass
the zone's capacity.

The block runs at 1.15 GHz in ASAP7. Everything seen at its ports and
registers, with field layouts and exact rules, is given in the ZMC interface.
This document explains how the design meets those rules and derives its main
sizes and margins.


Levels and units
----------------

There are two levels. ``zmc_slice`` is a hardened partition that owns 256
active zones and is placed eight times. ``zmc_top`` holds the spine logic and
the eight slice instances. A zone goes to slice ``Z[2:0] ^ Z[5:3] ^ Z[8:6]``
as local slot ``Z[10:3]``, so every zone has exactly one home and a slice
never needs to know its own index.

The sizing parameter ``WINDOW_BLOCKS`` is the completion window of a zone. It
is 256, and 128 is also legal. The top never overrides it. At 128 the window
takes one 256x128 macro a slice instead of two, the slice loses roughly a
third of its instances, and in-flight data per zone is capped at 512 KiB of
4 KiB blocks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Level
     - Job
   * - ``zmc_ingress``
     - slice
     - Boundary registers, the five issue queues, the issue arbiter and the
       flush credits
   * - ``zmc_zone_state``
     - slice
     - Zone words in two 128x64 register files, command checks and admission
   * - ``zmc_window``
     - slice
     - Completion bitmaps in the window macro pair, merge and contiguity scan
   * - ``zmc_map_cache``
     - slice
     - Tags, extent lines, pin, dirty and LRU flags, reservation counts
   * - ``zmc_flush_queue``
     - slice
     - Four-page flush queue and the flush engine
   * - ``zmc_egress``
     - slice
     - Output registers for append responses, lookup results and flush beats
   * - ``zmc_distributor``
     - top
     - Zone hash and the spine registers beside each slice
   * - ``zmc_merger``
     - top
     - Append responses merged at the west port, lookup results and flushes
       merged along each row
   * - ``zmc_regs``
     - top
     - AXI4-Lite register block
   * - ``zmc_counters``
     - top
     - Event counters for all slices
   * - ``zmc_reset_sync``
     - both
     - Two-flop reset synchronizer
   * - ``zmc_clock_gate``
     - both
     - Wrapper around the kit's ICG cell

The memories sit behind the wrappers ``zmc_ram_256x128``, ``zmc_rf_128x64``
and ``zmc_ram_64x28``. The estimate is 36,000 placed instances a slice and
30,000 at the top, about 318,000 in all with the 80 macros.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 870 ps
     - Slices, distributor, mergers, counters
   * - ``clk_axil``
     - 1740 ps
     - AXI4-Lite port and register block

``clk_axil`` is ``clk_core`` divided by two outside the block, with rising
edges aligned. Both enter as ports, so the AXI port is timed against its own
clock at the boundary. Paths between the domains are ordinary synchronous
paths of one core period. The SDC gives them no exception, and the sign-off
configuration lists the two clocks as related. There is no asynchronous
clock.

Each domain has an active-low reset port, ``rst_core_n`` and ``rst_axil_n``.
Each goes through ``zmc_reset_sync`` (two flops) and is used as a synchronous
reset from there on. No flop has an asynchronous reset, because the kit's scan
flops have no reset pin. The top drives each slice's ``rst_core_n`` from its
synchronized core reset through one register placed beside the slice, so the
reset is already synchronous at the slice port and reaches all eight slices on
the same edge. Only control flops are reset. Datapath flops and macro contents
are not, which is why every core reset is followed by the initialization
sweep described in the ZMC interface (Resets).

There are two modes. In ``func`` the scan enable is low. In ``shift``
``scan_en`` is high and both clocks run at 10 ns.


Zone state and the completion window
------------------------------------

A zone word is 64 bits in a zone-state register file. It holds the write
pointer ``wp``, the durable pointer ``dp``, the state (empty, open or full)
and a 24-bit generation. Slot bit 7 picks one of the two register files and
slot bits 6 to 0 are the address. Every operation reads the zone word in S0
and the command checks, completion checks and lookup decisions all work from
it.

The window word of a zone holds one bit for each block position modulo
``WINDOW_BLOCKS``. Rather than clearing bits as ``dp`` advances, the bit for
block b stores the lap parity ``b[8]`` (``b[7]`` at 128 blocks) of the last
block persisted at that position. A bit reads as persisted when it equals the
parity that block b must have. All ones therefore means nothing persisted for
a zone that starts at block 0, which is what a zone reset and the sweep write.
For example, block 3 is persisted in the first lap when bit 3 is 0, and block
259 in the second lap when bit 3 is 1.

A completion sets its block's parity bit in S1 and writes the merged word
back. In S2 the contiguity scan finds the first block at or after ``dp`` that
is not persisted, which is the new ``dp``. The scan works on the merged word
registered at the end of S1, never on the macro output, so the macro read and
the scan each get a cycle of their own.


Map cache and flush queue
-------------------------

A map page covers 256 blocks of one zone as four extents of 64 blocks. An
extent holds the physical base of its group and the zone's full generation
when it was written. The cache has 64 sets of four ways, one 256-bit line a
way, and the set is ``slot[5:0]``. A set therefore serves exactly four zones
of its slice, told apart by ``slot[7:6]``.

A line is pinned while it is valid, its page still has blocks in
``[dp, wp)`` and it holds an extent. Pinned lines are never evicted or
flushed. A dirty line holds extents written by completions and not yet
flushed. Since a pinned line cannot be flushed, every dirty unpinned line
holds only extents below ``dp``, so it can always be written back.

Each set keeps a reservation count, the number of pages that its four zones
have in flight. A zone has at most two pages in flight because its window
spans at most 256 blocks. An append that would raise the count above four is
refused. A completion that misses therefore always finds an unpinned way,
since its own page is one of the four in flight and at most three others can
hold pinned lines. Victims are taken in this order: an invalid way, the least
recently used clean unpinned way, then the least recently used dirty unpinned
way, which goes to the flush queue.

Without more, three zones of a set could keep taking page reservations as
they free up while the fourth is refused every time it retries. Each set
therefore records one refused zone. While it is recorded, the other zones of
the set are refused any append that needs a new page, and the record clears
when that zone is admitted, reset or finished.

The flush queue holds four pages. It is managed by credits taken at issue: two
for a completion (a dirty victim and its own finished page), one for a fill or
a flush-engine operation (a dirty victim). An operation issues only when its
credits are free. Credits that an operation does not use come back in S2, and
the credit of a queued page comes back when the top reports, on
``flush_ack``, that the flash back end took the page. Until then the page
stays in the queue, marked sent, and lookups that need it answer retry. The
top returns acknowledgements to each slice in that slice's order, which the
merger chains keep.

The flush engine writes back dirty unpinned lines in issue slots that no other
queue wants, once the slice's dirty count is above ``FLUSH_HIGH``, and stops
at ``FLUSH_LOW``.

Commands, completions and lookups never wait for each other. Nothing waits on
a command, because a command that cannot be admitted is answered at once with
status 6. A completion waits only for flush credits, and those come back
through the flush port independently of every other queue, so a slice cannot
deadlock. The zone and map-page rules and the slice pipeline are each checked
by a Murphi model (ZMC verification plan, Protocol models).


Slice pipeline
--------------

The slice issues one operation on every even cycle, counted from the end of
the initialization sweep. It chooses from five queues: command, completion,
lookup, fill and flush engine. The flush engine takes only slots that no other
queue wants. Among the other four, issue is round robin over those whose
credits and egress space are free.

.. list-table::
   :header-rows: 1
   :widths: 7 16 16 16 16 29

   * - Stage
     - Zone-state RF (1R1W)
     - Window pair (1RW)
     - Tag macros (1RW)
     - Data pair (1RW)
     - Logic
   * - S0
     - read
     - read
     - read set
     -
     - arbitration, credits
   * - S1
     -
     - merge, write
     - compare, update, write
     - read hit or victim way
     - zone checks, admission, append response
   * - S2
     -
     -
     -
     - merge, write
     - contiguity scan, new ``dp``, lookup result, flush capture
   * - S3
     - write
     -
     -
     -
     - pin, dirty, LRU and reservation updates

The one bypass is in S1. It takes the zone word from the previous operation's
S2 registers when both name the same slot, and the set's pin, dirty and LRU
flags, reservation count and refused-zone record when both name the same set,
because the previous operation writes them only in S3. With issue fixed to
even cycles, every other read of a memory comes at least one edge after the
last write to it, and the single-port macros see reads and writes on edges of
opposite parity. Issue at an odd spacing would let two operations three
cycles apart read and write the zone-state register file on the same edge,
outside the bypass, and the file returns the old word in that case. Two
appends to one zone would then get the same address.

Every macro is enabled only in the cycles in which it is accessed.

The tight paths all start at a macro output. The numbers below rest on the
macros' typical-only Liberty, derated by 10%, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path (S1 unless noted)
     - Time left after clock to data (240 ps), setup (50 ps) and
       uncertainty (26 ps)
   * - Window read, merge, window write
     - 870 - 240 - 50 - 26 = 554 ps for wires and the merge
   * - Tag read, compare, data-pair address
     - 554 ps for the four compares, way choice and the data macro's address
   * - Zone word read, checks, append response register
     - 870 - 240 - 26 = 604 ps less the flop's setup
   * - Contiguity scan (S2)
     - A full cycle from a register, for a 256-bit search from ``dp``

Every macro input also needs 50 ps of hold, which the flow meets with hold
buffers at the macro's pin edge.


Append latency and throughput
-----------------------------

An uncontended append counts these edges after the one that captures it in
the ``host_cmd`` input register:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - 1
     - Central distributor register
   * - 2
     - Spine register beside the slice
   * - 3
     - Slice boundary register
   * - 4 or 5
     - S0, or one edge later when edge 4 is not an issue edge
   * - 5 or 6
     - S1 result into the egress register that drives ``aresp``
   * - 6 or 7
     - Merger register at the west port
   * - 7 or 8
     - ``host_resp`` output register

That is 7 or 8 edges against the specification's limit of 9. The spare edge
is kept for the return wire from the far slices, which crosses about 555 um
of spine to the west port within the top's 450 ps share (see Timing budgets).
If global routing shows that wire cannot make it, one more register on the
return path still keeps the latency at 9.

A slice issues one operation every two cycles, so it takes one command,
completion or lookup every two cycles, or 500 per 1000 cycles, when no fill is
offered. Each fill takes one slot. Back-to-back completions to one zone make
the window macro pair read, merge and write in two cycles, which is why the
window write sits in S1. Every spine hop is a one-entry register whose ready
is its registered not-full flag, so it passes one transfer every two cycles,
which is exactly the slice's rate. The rule and its measurement are in the
ZMC interface (Throughput).


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 36 22 14 14

   * - Unit
     - Macro
     - Per slice
     - Size (um)
   * - Zone state, 256 zones x 64 bits
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8.36 x 33.6
   * - Completion window, 256 zones x 256 bits
     - ``fakeram_256x128`` (1RW)
     - 2 (1 at 128 blocks)
     - 16.72 x 84.0
   * - Map-cache tags, 4 ways x 64 sets
     - ``fakeram7_64x28`` (1RW)
     - 4
     - 14.63 x 6.0
   * - Map-cache data, 4 ways x 64 sets x 256 bits
     - ``fakeram_256x128`` (1RW)
     - 2
     - 16.72 x 84.0

That is 10 macros a slice and 80 in all. Each tag macro serves one way at the
set's address. The data pair holds a line as two 128-bit halves at address
``{way, set}``. The window pair holds a zone's word as two halves at the
slot's address.

The kit's views of these macros are missing or wrong, so the project carries
its own simulation models. Their Liberty is typical only, with 218 ps from
clock to read data (240 ps with the 10% sign-off derate) and 50 ps of setup
and hold on every input. Read data of the 1RW macros is valid after the edge
of a read and held until the next read. It is not defined after a write. A
read and a write of one register-file address on the same edge return the old
word. Every signal pin is on the macro's left edge on M4.


Floorplan
---------

The die is a 2:1 rectangle of 642 x 321 um, fixed at RTL freeze. Slices 0 to
3 form the north row and 4 to 7 the south row, west to east. The south row is
the same partition mirrored about the x axis, so every slice's pins face the
spine that runs between the rows. The top logic sits in that spine.

Slice core
~~~~~~~~~~

Slice utilization is standard cells and taps over the core area less macros,
their halos and pin-access gaps, measured on the routed database without fill.
Its target is 62%.

* Macros: 2 x 8.36 x 33.6 + 4 x 16.72 x 84.0 + 4 x 14.63 x 6.0 = 561.8 +
  5,617.9 + 351.1 = 6,531 um2.
* Halos: a 1 um halo round each macro takes the sum of the perimeters plus
  the corners, 1,138.6 + 40 = 1,179 um2. The outer macro of each side-by-side
  256x128 pair needs a 3 um pin-access gap along its 84 um pin edge, 2 um
  beyond its halo, which adds 2 x 84 x 2 = 336 um2. Together about
  1,500 um2.
* Cells: 36,000 instances at about 0.15 um2 each, about 5,500 um2 once routed
  (estimate).

At 62% the cells need 5,500 / 0.62 = 8,871 um2 of free area, so the core needs
6,531 + 1,500 + 8,871 = 16,902 um2, for example 150 x 113 um. We take
150 x 120 um (18,000 um2) as the first outline. The estimate then sits at
5,500 / 9,969 = 55%, which leaves room for 12% more cell area before the
target is reached. The final outline is set at RTL freeze from the measured
cell area.

Inside the slice the ports sit at the middle of the spine edge, with ingress,
egress and the arbiter behind them. The zone-state register files sit near
the center, because every operation starts there. The window pair sits on one
side with the window logic, and the data pair and the four tag macros on the
other, against the side and far edges. Each 256x128 pair takes
2 x 16.72 + 3 = 36.4 um of width and 84 um of the 120 um height, which leaves
36 um along the spine edge for ingress and egress. Every macro pin edge faces
logic or a pin-access gap of at least 3 um.

Die and channels
~~~~~~~~~~~~~~~~

Channels between slices in a row are 10 um, within the specification's limit
of 12 um. The width is 4 x 150 + 3 x 10 + 2 x 6 = 642 um, with a 6 um margin
at the west and east edges for pin access. At 2:1 the height is 321 um, which
holds 2 x 120 um of slices, the 70 um spine and 5.5 um at the north and south
edges.

Spine
~~~~~

The spine's height is set by its worst cut, at the middle, where the long
east-west wires run on M4 and M6. The distributor keeps a register for each
slice near the center, and each is placed on its own slice's side of the
middle. One copy of each forward bus then crosses the cut, with a valid and a
ready for each of the four slices beyond it. A fill crosses as a whole page
and is split into beats in the slice's own register.

.. list-table::
   :header-rows: 1
   :widths: 50 20 15

   * - Wires crossing the middle cut
     - Per copy
     - Total
   * - Command bus and handshakes
     - 52 + 8
     - 60
   * - Completion bus and handshakes
     - 61 + 8
     - 69
   * - Fill page bus and handshakes
     - 288 + 8
     - 296
   * - Lookup bus and handshakes
     - 42 + 8
     - 50
   * - Append responses of the four slices beyond
     - 4 x (45 + 2)
     - 188
   * - Flush chain of each row
     - 2 x (144 + 1 + 2)
     - 294
   * - Flush acknowledgements, busy flags
     - 4 + 4
     - 8
   * - Configuration and its update strobe
     - 18 + 9 + 9 + 1
     - 37
   * - Event strobes of the four slices beyond
     - 4 x 6
     - 24
   * - Reset, scan enable, 16 core scan chains
     - 1 + 1 + 16
     - 18
   * - Total
     -
     - 1,044

Lookup results merge along each half row and end at the center, so they do
not cross the middle cut. M4 (48 nm pitch) and M6 (64 nm pitch) give
20.8 + 15.6 = 36.5 tracks per um. We allow long wires 45% of them, which
leaves the rest for the spine's own logic, its connections to the slice pins,
the clock trunk and the power vias. At 45%, 1,100 wires need
1,100 / (0.45 x 36.5) = 67 um, so the spine is 70 um, with 2,552 tracks. The
1,044 wires counted above take 41% of them, about 100 wires inside the
allowance. The top's 30,000 instances take about
4,500 um2, a tenth of the spine's 44,940 um2, so wiring and not cells sets its
height.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

Host and AXI ports sit on the west edge at the spine's end, flash back-end
ports on the east edge at the spine's other end, and read-path ports on the
north edge over the middle channel, which they reach down through that
channel and on M7 above slices 1 and 2. The pin count on each edge is given in
the ZMC integration notes (Pin sides). The read path's 164 wires fit in the
10 um channel's M5 and M7 tracks (208 + 156) at 45%.

Partitions route signals on M1 to M6 and carry power on M1, M2, M5 and M6,
with their pins on the M6 straps. The top routes signals on M1 to M7, and M7
is the only layer that crosses the slices. The top carries power on an M8 and
M9 mesh, with stacked vias down to the slices' M6 straps.


Power grid and IR drop
----------------------

The specification allows 3% of static drop on each of VDD and VSS. Drops at
the two levels add, so the budget is split 1.0% for a slice and 2.0% for the
top, and 1.0 + 2.0 = 3.0%. The top gets the larger share because its current
crosses the whole die on M8 and M9 from bump sites on a 50 um pitch for each
rail, while a slice feeds 150 x 120 um from M6 straps with vias from above at
every crossing. At full activity the macros draw 4 x 2.0 + 6 x 0.8 = 12.8 mW
a slice, 102.4 mW for all 80. Cell power comes from the workload run's
activity at sign-off.


Timing budgets
--------------

Every top input is captured in a flop beside its pin and every top output is
driven by one, so each port's budget covers only the pin, a buffer and the
wire to that flop. Budgets count from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 46

   * - Interface
     - Clock
     - Outside
     - Inside (period - outside - 26 ps)
   * - ``host_*``
     - ``clk_core``
     - 350 ps
     - 494 ps
   * - ``rdp_*``
     - ``clk_core``
     - 390 ps
     - 454 ps
   * - ``fbe_*``
     - ``clk_core``
     - 470 ps
     - 374 ps
   * - ``axil_*``
     - ``clk_axil``
     - 870 ps
     - 844 ps
   * - Slice ports
     - ``clk_core``
     - 450 ps
     - 394 ps

The slice's SDC gives 450 ps of every period to the outside on every port, and
the top owns the spine wires. Inside, a slice input goes straight to its
boundary register and an output leaves from a flop, so 394 ps is ample. The
top's 450 ps pays for the spine register's clock to output and the wire to the
slice pin, which is short for the forward buses because their spine registers
sit beside the slice. The longest top-side wires are the append responses from
slices 3 and 7, whose pins are about 555 um from the west port.


Clock distribution and gating
-----------------------------

``clk_core`` enters on the south edge at the middle channel and is carried up
that channel to the spine center, then east and west by a balanced trunk. The
trunk is balanced to the slices' registers, not to their clock pins. Each
slice's clock pin is driven earlier by that slice's insertion delay, taken
from its routed timing views at each corner, so spine registers and slice
registers share an edge. The spine-to-slice paths, a few thousand bits, then
need no hold buffers to make up for skew between the levels. ``clk_axil``
enters on the west edge and drives only the register block. Its tree is built
to the same insertion delay as the core trunk at the register block, so the
paths between the two domains see little skew.

Every clock gate is ``zmc_clock_gate`` around ``ICGx1_ASAP7_75t_R``, with its
test enable on ``scan_en``. Every gate is forced open while its domain is in
reset and during the initialization sweep, so that synchronous resets and the
sweep reach every flop.

In a slice, the boundary registers sit above the root gate. The valid and
ready flops of each input group are clocked every cycle, and the group's data
flops sit behind a leaf gate enabled by the input valid. The root gate clocks
everything else. Its enable comes from flops: any boundary valid, any
operation in the pipeline, any queue or pending flush, the reset, the sweep,
and ``cfg_update``. The configuration strobe is what lets a register write
reach an idle slice, for example a lowered ``FLUSH_HIGH`` that an idle slice's
dirty count already exceeds. At the top, the spine registers, the counters
and the register block are gated in the same way, each by its own valids or
event strobes.

Idle power
~~~~~~~~~~

The specification allows standard-cell power at idle (no traffic, clocks
running) of at most 15% of the power at sustained full load. At full load
every slice's root gate is open, so all of its flops, its clock tree below the
root and its datapath toggle. At idle every root gate and leaf gate is shut,
and what still switches is the core trunk up to the 8 slices and the top's
gates, the gate cells themselves, a few dozen ungated valid and ready flops in
each slice and in the spine, and the reset synchronizers. Leakage is the same
in both states, so low-leakage cells wherever timing allows matter as much as
the gating. The ratio is measured on the final netlist from the workload run's
full-load and idle phases.


Scan
----

Every flop is a scan flop and every clock gate opens on ``scan_en``. Chains
never mix clock domains. The slice has 8 chains. The top has 16 core chains
and one ``clk_axil`` chain. Core chain i first passes through its share of
spine flops and then through chain ``i mod 8`` of four slices in order, slices
0 to 3 for chains 0 to 7 and slices 4 to 7 for chains 8 to 15. The AXI chain
holds the register block's flops. Chains are stitched by location after the
first global placement. The kit's scan flop has only an inverted output, so
chains invert. No chain ends on the first stage of a reset synchronizer.

In the RTL the slice ties its ``scan_out`` low. The top wires ``scan_in[i]``
to the first slice's input, slice to slice, and the last slice to
``scan_out[i]``, and wires ``scan_in[16]`` straight to ``scan_out[16]``. The
flow inserts the spine flops and stitches.

Shift leaves every flop and every macro word at random values, in both
domains. Both resets must therefore be asserted together after any scan
operation (ZMC integration notes, Reset sequencing).
