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
     - Boundary registers, reset and sweep control, the issue phase and the
       issue arbiter
   * - ``zmc_zone_state``
     - slice
     - Zone words in two 128x64 register files, command checks, per-set
       reservation counts and refused-zone records
   * - ``zmc_window``
     - slice
     - Completion bitmaps in the window macro pair, merge and contiguity scan
       (with ``zmc_slice_first_one``)
   * - ``zmc_map_cache``
     - slice
     - Tags, extent lines, pin, dirty and LRU flags, and the flush engine's
       line finder
   * - ``zmc_flush_queue``
     - slice
     - Four-page flush queue, flush credits and the flush engine's thresholds
   * - ``zmc_egress``
     - slice
     - Output buffers for append responses and lookup results, event strobes
   * - ``zmc_distributor``
     - top
     - Input skid buffers, zone hash, central and spine registers of every
       slice, the shared fill page register, configuration copies
   * - ``zmc_merger``
     - top
     - Append responses given their zone and LBA and merged at the west port,
       lookup results merged along each half row, flushes merged along each
       row, flush acknowledgements
   * - ``zmc_spine_skid``, ``zmc_spine_hop``, ``zmc_spine_split``,
       ``zmc_spine_row_stage``, ``zmc_spine_arbiter``
     - top
     - Two-entry skid buffer, one-entry spine register, page-to-beat
       register, row merge stage and round-robin arbiter
   * - ``zmc_regs``
     - top
     - AXI4-Lite register block
   * - ``zmc_counters``
     - top
     - Event counters for all slices
   * - ``zmc_reset_sync``
     - top
     - Two-flop reset synchronizer
   * - ``zmc_clock_gate``
     - both
     - Wrapper around the kit's ICG cell

The memories sit behind the wrappers ``zmc_ram_256x128``, ``zmc_rf_128x64``
and ``zmc_ram_64x28``. The estimate is 36,000 placed instances a slice and
30,000 at the top, about 318,000 in all with the 80 macros.

A placed instance is a cell in the rows of the routed layout: logic, buffers,
inverters, flops, clock gates and tap cells. Fill cells are not counted, and
the macros and the slice instances are counted apart. The block's figure is
eight times the slice's plus the top's own cells. The estimate assumed wider
datapaths than the RTL has, and with ``WINDOW_BLOCKS`` at its largest value
the design places fewer cells than planned. It is neither padded nor cut to
reach the estimate. The counts of the routed layouts are given with the
sign-off results in the README.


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
flops have no reset pin. The spine registers, skid buffers, mergers and
counters take the synchronized core reset directly. Each slice gets it through
one more register placed beside the slice, so the reset is already synchronous
at the slice port and reaches all eight slices on the same edge. Only control
flops are reset. Datapath flops and macro contents are not, which is why every
core reset is followed by the initialization sweep (see Reset and sweep).

There are two modes. In ``func`` the scan enable is low. In ``shift``
``scan_en`` is high and both clocks run at 10 ns.


Zone state and the completion window
------------------------------------

A zone word is 64 bits in a zone-state register file. It holds the write
pointer ``wp``, the durable pointer ``dp``, the state (empty, open or full)
and a 24-bit generation. Slot bit 7 picks one of the two register files and
slot bits 6 to 0 are the address. Every operation reads the zone word in S0,
and the command checks, completion checks and lookup decisions all work from
it in S1.

The window word of a zone holds one bit for each block position modulo
``WINDOW_BLOCKS``. Rather than clearing bits as ``dp`` advances, the bit for
block b stores the lap parity ``b[8]`` (``b[7]`` at 128 blocks) of the last
block persisted at that position. A bit reads as persisted when it equals the
parity that block b must have. All ones therefore means nothing persisted for
a zone that starts at block 0, which is what a zone reset and the sweep write.
For example, block 3 is persisted in the first lap when bit 3 is 0, and block
259 in the second lap when bit 3 is 1.

A completion is taken when its block lies in ``[dp, wp)`` and is not yet
persisted. It sets its block's parity bit in S1 and writes the merged word
back in the same cycle. Also in S1, the merged word is compared with the
parity that the current window expects, which gives a vector of gaps, and the
vector is split at ``dp``'s position into a part at or above it and a part
below it. Both parts are registered. In S2 two priority encoders find the
first gap at or above ``dp`` in this lap and, failing that, the first gap
below it in the next lap, which is the new ``dp``. When there is no gap at all
``dp`` moves a whole lap. This needs no rotator, and the scan works from
registers, never from the macro output, so the macro read and the scan each
get a cycle of their own.


Map cache and flush queue
-------------------------

A map page covers 256 blocks of one zone as four extents of 64 blocks. An
extent holds the physical base of its group and the zone's full generation
when it was written. The cache has 64 sets of four ways, one 256-bit line a
way, and the set is ``slot[5:0]``. A set therefore serves exactly four zones
of its slice, told apart by ``slot[7:6]``. A tag holds a valid bit, the zone
(``slot[7:6]``), the page and a mask of the extents the line holds.

Lines and flags
~~~~~~~~~~~~~~~

A line is pinned when it is valid, holds at least one extent and its page has
a block in ``[dp, wp)`` of its zone, that is, ``dp != wp`` and the page lies
between ``dp``'s page and the page of ``wp - 1``. Every other valid line is
unpinned. Pinned lines are never evicted or flushed. Only an operation of the
zone moves its pointers, so in S2 every operation of a zone recomputes the pin
flags of that zone's lines in the set from the final pointers and the tags as
the operation leaves them. A flush-engine operation leaves them alone.

A dirty line holds extents written by completions and not yet flushed. A
completion that adds an extent makes its line dirty, and one that finds its
extent already present leaves the flag as it was. A line installed by a fill
is clean, and a fill that merges into a line leaves its flag alone. A fill
takes only extents of the zone's full current generation, and one whose
header matches but that brings none changes nothing and is not counted. A flushed
line stays valid and becomes clean. Since a pinned line cannot be flushed,
every dirty unpinned line holds only extents below ``dp``, so it can always
be written back.

Each set has true LRU order over its four ways, kept as a 2-bit age for each
way. A line becomes the most recent of its set when a completion is taken into
it, when a fill adds an extent to it or installs it, and when a lookup is
answered mapped from it. A fill that adds nothing, a dropped completion and a
lookup with any other answer leave the order alone.

A completion or fill that misses takes its victim in this order: the lowest
invalid way, then the least recently used clean unpinned way, then the least
recently used dirty unpinned way, which goes to the flush queue in the same
operation.

The pin, dirty and LRU flags of the 64 sets are flops, not macros. An
operation reads its set's flags at issue and writes them back in S3. The
operation issued two cycles earlier is then in S3, so S1 takes the flags from
its S3 registers when both name the same set.

Page reservations
~~~~~~~~~~~~~~~~~

Each set keeps a reservation count, the number of pages that its four zones
have in flight, ``pages(dp, wp)`` summed over the zones. A zone has at most
two pages in flight because its window spans at most 256 blocks. An append or
write of n blocks needs one new page when ``dp == wp`` or ``wp`` is at a page
boundary, and one more when its last block ``wp + n - 1`` lies in the page
after ``wp``'s, so 0, 1 or 2 in all. It is refused when it needs a new page
and the count would rise above four. A completion that misses therefore always
finds an unpinned way, since its own page is one of the four in flight and has
no line, so at most three other lines of the set are pinned.

The admission check in S1 uses the count as it stood. The count itself is
recomputed in S2 for every operation of a zone, as the old count less
``pages`` of the old pointers plus ``pages`` of the final ones, so appends,
resets and completions that move ``dp`` all keep it exact.

Without more, three zones of a set could keep taking page reservations as
they free up while the fourth is refused every time it retries. Each set
therefore records one refused zone and keeps a waiting flag for each of its
four zones. An append or write that passes every other check but is refused
for the count records its zone, if no other zone is recorded. While a zone is
recorded, the other zones of the set are refused any append or write that
needs a new page, and each zone so refused sets its waiting flag. An append or
write of the recorded zone that needs no new page is admitted and leaves the
record as it is, unless it makes the zone full.

The record passes on when the recorded zone is admitted with a new page,
becomes full, has an ok reset or a finish, or has a command answered with
status 1, 2 or 3 (over capacity, zone full, or a write off ``wp``). A command
so answered can never be admitted, and neither can any later append or write
of a full zone, since the zone-full check comes before the reservation. Such a
zone may send nothing more that would move the record. The record
goes to the first waiting zone after the recorded one in the order of the
zones' places in the set (place ``r + 1``, ``r + 2``, ``r + 3``, modulo 4),
whose flag is cleared, and it is cleared only when no flag is set. The same
events of a waiting zone clear its flag. A waiting flag is therefore set
only while a record stands, and a full zone holds neither the record nor a
flag.

A zone is made full by a finish, or by an admission that takes ``wp`` to
``ZONE_CAP``. For a refused zone the admission needs no new page only when
``ZONE_CAP`` has been lowered since its refusal. For example, a zone recorded
at ``wp = 200`` for an append of 64 blocks, with ``ZONE_CAP`` then lowered to
230, is admitted 30 blocks inside its page, becomes full and lets the record
go there.

This bounds every refused zone's wait. A zone refused at a page reservation is
recorded at once or waits, and a waiting zone is recorded after at most three
hand-overs, one for each other zone of its set. So at most three page-taking
admissions of other zones of its set come between its first refusal and its
recording. Once recorded, it is not refused for the reservation after the
pages that the set's other zones had in flight at its recording have
completed, since none of them gets a new page meanwhile. The earlier checks
(window and capacity) still apply to it. The bound rests on the host's
obligation to retry a refused command or to reset or finish its zone
(interface specification, "Obligations of the neighbors").

For example, take zones A, B, C and D at places 0 to 3 of one set, with four
pages in flight. A is refused for the count and recorded. B and D are then
refused for A's record and set their flags. A's retry is admitted once a page
is free, and the record passes to B (place 1, the first waiting place after
A's). B's admission passes it to D. If A is refused again meanwhile, it waits
behind D, since the order starts after B.

The counts, records and waiting flags are flops read at issue. S1 decides the
admission and which of record, wait, release or leave applies to the command,
and S2 works out the new record and flags, which are written in S3. Every
zone operation (command, completion, lookup or fill) carries its set's count,
record and flags through S2 and S3 and writes them back, changed or not, so
the S1 bypass takes them from whichever zone operation of the same set is in
S3. Flush-engine operations write none of them and are never a bypass source.

Release 1.0 erratum
^^^^^^^^^^^^^^^^^^^

Release 1.0 kept only the record. It cleared the record on any admission of
the recorded zone, also one that needed no new page, and did not remember a
zone that was refused for another zone's record. Such a zone could then be
refused without bound: when the recorded zone cleared its record with an
append that took no page and took the record again with its next page, the
other zone was refused again each time. The protocol model's run
``protocol_bystander_1_0`` shows the trace, and the testbench phase
``bystander`` fails on the release 1.0 RTL.

Flush queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

The flush queue holds four pages and is managed by credits taken at issue:
two for a completion (a dirty victim and its own finished page), one for a
fill or a flush-engine operation (a dirty victim). An operation issues only
when its credits are free. Credits come back in three ways:

* Credits that the operation will not use come back at the end of S1, as soon
  as the tag compare shows them unused. A completion keeps one credit for a
  dirty victim, and one for its own page only when its line was taken and its
  block is at ``dp``. A fill keeps one only for a dirty victim, and a
  flush-engine operation only when its line is still dirty and unpinned.
* A completion that kept its page credit returns it at the end of S2 if the
  scan shows that ``dp`` did not pass the end of the page, or if the line is
  clean after the merge.
* The credit of a queued page comes back when the top reports, on
  ``flush_ack``, that the flash back end took the page. ``flush_ack`` is
  registered on the free-running clock, and the credit is free from the
  second edge after each cycle in which ``flush_ack`` is high.

A completion that makes ``dp`` pass the end of its own page queues the merged
line in S2, but only if the line is dirty after the merge. A clean line holds
only extents that have already gone to the back end or came from it, so it is
not sent again. Until a queued page is acknowledged it stays in the queue, marked
sent, and lookups that need it answer retry. Lookups match a queued page by
slot and page number. The top returns acknowledgements to each slice in that
slice's order, which the merger chains keep.

A queued page carries bits [3:0] of its extents' generation in the header. A
finished page takes them from the zone word, and an evicted or flushed line
from its lowest valid extent. Both are the same, because a line only ever
holds extents of one generation (a zone reset drops the zone's lines and the
sweep invalidates every tag).

Flush engine
~~~~~~~~~~~~

The flush engine writes back dirty unpinned lines in issue slots that no other
queue wants, and never while a completion waits (see Boundary registers and
issue). It starts whenever the slice's dirty-line count is above
``FLUSH_HIGH`` and stops when the count is at or below ``FLUSH_LOW`` and not
above ``FLUSH_HIGH``, so with ``FLUSH_LOW`` at or above ``FLUSH_HIGH`` it runs
down to ``FLUSH_HIGH``. The count takes an operation only after its S3, so the
engine decides on the count less its own operations in S1 to S3, to avoid
issuing up to two flushes past ``FLUSH_LOW``. The thresholds and both state
flops are updated on the root-gated clock, which a configuration write opens
(see Clock distribution and gating).

The interface leaves free which line the engine takes. In this design a small
finder walks the sets in turn and offers the lowest dirty unpinned way of the
first set that has one. The operation checks that line again in S1 with the
bypassed flags and does nothing, returning its credit, if it is no longer
dirty and unpinned. The finder stops after a whole round of sets without a
candidate and starts again when any operation finishes.

Commands, completions and lookups never wait for each other. Nothing waits on
a command, because a command that cannot be admitted is answered at once with
status 6. A completion waits only for flush credits, and those come back
through the flush port independently of every other queue, so a slice cannot
deadlock. These rules and the slice pipeline are model-checked as the ZMC
verification plan (Protocol models) describes.


Slice pipeline
--------------

Boundary registers and issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice input group lands in its own one-entry boundary register: command,
completion, lookup and the two beats of a fill. Its ready is a flop, high
when the register will be empty after the current edge. Command, completion
and lookup registers are freed at issue, because the operation copies what it
needs into its S1 registers. A fill register is held until the fill's S2
ends, because the line merge in S2 reads the page from it.

The slice issues at most one operation every two cycles, on even cycles
counted from the end of the initialization sweep. A phase flop on the
free-running clock, held at zero through reset and sweep and toggling after,
marks the issue cycles, so the phase is kept while the root clock gate is
shut. An operation is issued from one of five sources, when its condition
holds:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Source
     - Condition
   * - Command
     - Register full and the append response buffer holds fewer than two
       responses
   * - Completion
     - Register full and two flush credits free
   * - Lookup
     - Register full, and the lookup result buffer plus the lookups in S1 and
       S2 come to fewer than two
   * - Fill
     - Both beats in and not yet issued, and one flush credit free
   * - Flush engine
     - Engine running with a candidate line, one flush credit free, the
       completion register empty, and no other source ready

Among the first four, issue is round robin, starting after the source granted
last. The flush engine takes only slots that none of them wants. A completion
that has one credit free raises no request, so the engine is also held off
while the completion register is full. Otherwise it would take the credit
that the completion waits for, and it takes each credit as it comes back, so
the completion could wait until the engine stops. A command or a lookup waits
only for its response buffer, which the engine does not use, and a fill needs
one credit, as the engine does, so either one is granted first. The response
buffers have two entries each, so a response formed in S1 or S2 always finds
room once the issue condition passed.

Stages
~~~~~~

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
     - arbitration, credits, set flags read
   * - S1
     -
     - merge, write
     - compare, update, write
     - read hit or victim way
     - zone checks, admission, append response, gap vector, unused credits
   * - S2
     -
     -
     -
     - merge, write
     - contiguity scan, new ``dp``, reservation count, pin flags, lookup
       result, page to the flush queue
   * - S3
     - write
     -
     -
     -
     - zone word, pin, dirty and LRU flags, reservation count, record and
       waiting flags written back

The one bypass is in S1. The operation issued two cycles earlier is in S3
then, and S1 takes from its S3 registers the zone word when both name the
same slot, and the set's flags, reservation count, refused-zone record and
waiting flags when both name the same set. With issue fixed to even cycles, every other
read of a memory comes at least one edge after the last write to it, and the
single-port macros see reads and writes on edges of opposite parity. Issue at
an odd spacing would let two operations three cycles apart read and write
the zone-state register file on the same edge, outside the bypass, and the
file returns the old word in that case. Two appends to one zone would then get
the same address.

Every macro is enabled only in the cycles in which it is accessed. The data
pair's address comes from S1 for a read and from S2 for a write, which never
fall in the same cycle.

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
     - A full cycle from a register, for two 256-bit priority encoders

Every macro input also needs 50 ps of hold, which the flow meets with hold
buffers at the macro's pin edge.

Reset and sweep
~~~~~~~~~~~~~~~

A slice registers its ``rst_core_n`` once more on the free-running clock.
One edge after that register goes low, every input ready falls and ``busy``
rises, so both change at the second edge after ``rst_core_n`` falls at the
slice port. The root clock gate and every leaf gate are forced open while
that register is low and while ``busy`` is high, so the synchronous resets
and the sweep reach every flop. The reset empties the boundary registers, the
pipeline, the response buffers and the flush queue, and clears the dirty-line
count and the credits (four free).

The sweep starts at the first edge after the slice leaves reset and takes
256 cycles, one counter step a cycle. At step i:

* word i of both window macros is written all ones,
* for i below 128, word i of both zone-state files is read, and at step i + 1
  it is written back as empty with ``wp = dp = 0`` and its generation plus
  one,
* for i below 64, word i of all four tag macros is written invalid, and set i
  gets cleared pin and dirty flags, a fixed LRU order, a zero reservation
  count and no refused zone.

``busy`` falls at the edge of the last step and the readies rise one edge
later. The phase flop is held at zero until then, so the cycle right after
``busy`` falls is an issue cycle. The slice's copies of the configuration
are reloaded throughout reset and sweep.


The spine
---------

Requests
~~~~~~~~

Each of the four input ports (``host_cmd``, ``rdp_lkp``, ``fbe_cpl``,
``fbe_fill``) ends in a two-entry skid buffer beside its pin, whose output
register is the port's input register and whose ready is a flop. Behind the
command, completion and lookup buffers, the zone hash picks the slice, and
the request, cut down to the slice's fields, goes through two one-entry
registers for that slice: a central register fed from the skid buffer, and a
spine register beside the slice. Each one-entry register's ready is its
inverted full flag, so it passes one transfer every two cycles, which is
exactly a slice's issue rate.

The head of a skid buffer moves on only when its slice's central register is
free. Until then the requests behind it wait, whatever their slice, so one
busy slice holds back a port's traffic to the others.

Fills take a narrower way. The ``fbe_fill`` skid buffer feeds one page
register at the east port, shared by all eight slices, which sends the page on
as two 144-bit beats, low half first, on one beat bus along the spine. Each
beat goes into a beat-wide spine register beside its slice. The page register
takes the next page once the second beat has left, and a spine register
passes a beat every two cycles, so the spine delivers one fill page every four
cycles in all. A slice takes about one every six cycles, because it holds its
fill registers until the fill's S2 ends. While the page register waits for a
slice's spine register, the fills behind it wait too, whatever their slice.

``ZONE_CAP``, ``FLUSH_HIGH`` and ``FLUSH_LOW`` reach each slice through a
register copy of its own, loaded throughout a core reset and at each
``cfg_update`` strobe, which is registered for each slice as well.

Responses
~~~~~~~~~

Append responses wait in a one-entry spine register beside each slice, which
holds the slice's 45-bit response (tag, status, slot and offset P) as the
slice sent it. That is all the long wire to the west port carries. At the west
port each of the eight ways rebuilds its 11-bit zone from the slot and its own
slice index, shifts it by ``ZONE_SHIFT`` and adds P to form the LBA. The slice
index is the way's number and needs no wire, and every way forms its LBA in
parallel with the eight-way round-robin arbiter, which picks one way for the
``host_resp`` skid buffer, whose output register drives the port.
``ZONE_SHIFT`` reaches the west port through a core-side copy that is loaded on
every core edge, with no update strobe.

Lookup results merge along each half row. Every slice has a row stage beside
it, a one-entry register with a two-way arbiter between its own slice and its
neighbor's stage. The stages of the outer slices (0, 3, 4 and 7) feed those of
their inner neighbors (1, 2, 5 and 6), and a four-way round-robin arbiter at
the middle of the north edge takes the inner stages into the ``rdp_res`` skid
buffer. Each stage builds the 11-bit zone of its own slice's results.

Flush beats merge along each row toward the east port, slices 0 to 3 and 4 to
7 in order, through the same kind of stage. A stage alternates between its own
slice and the chain when both have beats waiting, and a page's two beats keep
the stage until the second has passed, so pages never interleave. The stage
beside each slice XORs the slice index into the zone's low bits and carries
the index alongside. At the east port the two rows take turns page by page.
Beat 0 waits in a register, and the joined page goes into the ``fbe_flush``
skid buffer with its slice index. When ``fbe_flush`` takes a page, a strobe
for its slice passes two more registers, central and beside the slice, and
becomes that slice's ``flush_ack``. Pages of one slice keep their order all the
way, so acknowledgements come back in the order of that slice's queue.

Event strobes are registered once at the top, and each counter adds the
strobes of all eight slices in one cycle.

Configuration
~~~~~~~~~~~~~

The register block runs on ``clk_axil``. It takes a write's address and data
on their own channels, in either order, and one write and one read at a time.
A write acts at the ``clk_axil`` edge after both are held, which is also the
edge that raises ``axil_bvalid``. Read data follows one cycle after the read
address. ``axil_awready`` and ``axil_arready`` are flops, low while the core
domain is in reset or sweeping, and low while a request or response of their
channel is pending. ``axil_wready`` does not depend on the core domain, so a
write whose address was taken before a core reset still completes. The
configuration registers take their reset values only at a ``clk_axil`` edge
at which both synchronized resets are low, and an AXI reset alone clears only
the channel flops. A write to ``ZONE_CAP``, ``FLUSH_HIGH``
or ``FLUSH_LOW`` flips a toggle, which the core side turns into a one-cycle
``cfg_update`` strobe two core edges later. The counters are read straight
from their core flops, because the two clocks are related.

Counted in core edges from the one that writes the register and raises
``axil_bvalid`` (edge 0), the distributor's copies of the configuration and
its ``cfg_update`` register for each slice load at edge 3, and the slice
registers the strobe at edge 4 and loads its own copy at edge 5. A command's
capacity check is registered with its S1 registers, so a command whose S1
registers load at edge 6 or later sees the new ``ZONE_CAP``. A command
reaches S1 four or five edges after ``host_cmd`` accepts it at the earliest,
depending on the issue phase (see Latency and throughput). One accepted at
edge 1 therefore sees the old value in one issue phase and the new value in
the other, and one accepted at edge 2 or later always sees the new value,
which is the bound that the ZMC interface (Registers) states. ``ZONE_SHIFT``
is used at the west port and its copy loads at edge 1, well inside that
bound.

Each reset port is synchronized in its own domain. The port readies of the
core side fall at the third core edge that samples ``rst_core_n`` low, and
rise two edges after the last slice's ``busy`` falls. The AXI address readies
follow at the next ``clk_axil`` edge.


Latency and throughput
----------------------

An uncontended append counts these edges after the one that captures it in
the ``host_cmd`` input register:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - 1
     - Central register of the target slice
   * - 2
     - Spine register beside the slice
   * - 3
     - Slice boundary register
   * - 4 or 5
     - S1 registers at issue, one edge later when the cycle after edge 3 is
       not an issue cycle
   * - 5 or 6
     - Append response buffer of the slice, from S1
   * - 6 or 7
     - Spine register beside the slice, holding the 45-bit response
   * - 7 or 8
     - ``host_resp`` output register, after the zone, the shift and LBA add
       of its way and the west arbiter

That is 7 or 8 edges against the specification's limit of 9. The longest wire
on the way runs from the spine registers beside slices 3 and 7, about 525 um
from the west port, into the shift, the LBA add and the arbiter, all in one
cycle.

Other paths, uncontended and counted the same way from the input register of
the port:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Path
     - Edges
   * - Lookup to ``rdp_res_valid``
     - 8 or 9 for slices 1, 2, 5 and 6, one more for slices 0, 3, 4 and 7
   * - Completion to its issue
     - 4 or 5, ``dp`` moved at 6 or 7
   * - Fill to its issue
     - Page register at 1, beats in the slice at 3 and 5, issue at 6 or 7
   * - Page queued (end of its S2) to ``fbe_flush_valid``
     - 5 for slices 3 and 7, one more for each slice further west, 8 for
       slices 0 and 4
   * - ``fbe_flush`` handshake to ``flush_ack`` at the slice
     - 2, and the slice's credit and queue entry are free 2 edges later

A slice issues one operation every two cycles, so it takes one command,
completion or lookup every two cycles, or 500 per 1000 cycles, when no fill is
offered. Each fill takes one slot. Back-to-back completions to one zone make
the window macro pair read, merge and write in two cycles, which is why the
window write sits in S1. Every spine register passes one transfer every two
cycles, which is exactly the slice's rate. Fills are slower, because a page
crosses the spine as two beats. The spine delivers one fill page every four
cycles in all and a slice takes about one every six. The rule and its
measurement are in the ZMC interface (Throughput).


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
``{set, way}``. The window pair holds a zone's word as two halves at the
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

The die is a 2:1 rectangle of 598.32 x 299.16 um. Slices 0 to 3 form the north
row and 4 to 7 the south row, west to east, and the top logic sits in the
spine between the rows. A slice has its pins on its north edge, so the south
row is placed as drawn (R0) and the north row is mirrored about the x axis
(MX). Every slice's pins then face the spine.

Slice core
~~~~~~~~~~

The slice die is 135.432 x 109.08 um, and its core is 133.272 x 106.92 um
(2,468 placement sites by 396 rows), 1.08 um inside the die on every side.

Slice utilization is standard cells and taps over the core area less macros,
their halos and pin-access gaps, measured on the routed database without fill.
Its target is 62%. The core was first sized from the synthesized netlist:

* Macros: 2 x 8.36 x 33.6 + 4 x 16.72 x 84.0 + 4 x 14.63 x 6.0 = 561.8 +
  5,617.9 + 351.1 = 6,531 um2.
* Halos and gaps: a 2 um halo round every macro, and a 4 um pin-access gap
  wherever a pin edge faces another macro.
* Cells: 3,060 um2 synthesized, about 3,600 um2 with taps once placed.

On a first core of 136.08 x 108.54 um that started placement at about 54%,
but the clock tree and repair added less than that margin allowed, and the
routed slice filled 57.2% of its rows. The core was then resized from the
routed figures: the macros, halos and gaps keep their area, so narrowing the
core and taking six rows off takes the difference from the rows alone. On
the present core the routed slice fills 61.5% (3,753 um2 of cells and taps
over 6,101 um2 of rows, run slice_route_3). The zone-state register files
keep their place against the M5 strap pitch of 2.7 um that the first core
gave them: 1.1 um away from it, the router left 630 violations at their pins.
An M5 strap that crosses a macro just inside its pin edge would drop its
via onto the macro's M4 supply bar 37 nm from the end of a signal wire
meeting a pin on the same track, under M4's 40 nm end-to-end spacing; the
grid step takes out supply vias within 0.15 um of a macro's pin stubs (109
vias, one strap over the second data macro), and the macro keeps its other
straps.
The slice is kept about 26 um wider than tall so that four slices, three
channels, two rows and the spine make a 2:1 die.

In the slice's own frame the macros stand against the south edge, far from
the pins, with every pin edge turned toward the middle of the slice. The window pair is at the west
edge, mirrored (MY) so that its pins face east, and the data pair is at the
east edge facing west. In each pair the outer macro's pin edge faces the back
of the inner one across the 4 um gap. The four tag macros stand in two columns
of two above the data pair, next to its address pins, again with the outer
column facing the inner one across 4 um. The two macros of a column keep a
halo between them, because the lowest pin of the upper one lies 48 nm above
its edge. The zone-state register files stand back to back in the middle,
level with the top of the large macros, one facing the window side and one
the map-cache side, so that the issue logic above reaches both. Each pair of
large macros takes 2 x 16.72 + 4 = 37.44 um of width and 84 um of height,
which leaves 24.5 um along most of the pin edge for ingress, egress and the
arbiter. The 652 signal pins are on M5, two tracks apart, over 64 um at the
middle of the north edge.

Die and channels
~~~~~~~~~~~~~~~~

The slice pitch in a row is the slice width plus at least 10 um, rounded up to
a whole number of M5 tracks (48 nm), so that the slices' M5 pins land on the
top's tracks in every column. That gives 145.44 um and channels of
10.008 um, within the specification's limit of 12 um. The height is
2 x 5.4 + 2 x 109.08 + 70.2 = 299.16 um, with 5.4 um margins at the north and
south edges, so the 2:1 die is 598.32 um wide and 178,993 um2 in area. The
slice array takes 4 x 135.432 + 3 x 10.008 = 571.752 um, which leaves margins
of 13.296 um at the west edge and 13.272 um at the east edge for rows, taps
and port pins. The core is 1.08 um inside the die.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Position (um, lower left corner)
   * - Slices 0 to 3 (MX)
     - x 13.296, 158.736, 304.176, 449.616, y 184.68
   * - Slices 4 to 7 (R0)
     - Same x, y 5.4
   * - Spine
     - y 114.48 to 184.68, the full width of the die
   * - Middle channel
     - x 294.168 to 304.176

Spine
~~~~~

The spine's height is set by its worst cut, at the middle, where the long
east-west wires run on M4 and M6. Every central register of a port is fed
from that port's one skid buffer, so each forward bus crosses the cut once,
wherever its central registers are placed, with a valid and a ready for each
of the four slices beyond it. The fill beat bus leaves the page register at
the east port and crosses once in the same way. Each append response crosses
as the 45 bits that its slice sent.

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
   * - Fill beat bus, last flag and handshakes
     - 144 + 1 + 8
     - 153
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
     - 901

M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.5 tracks per um.
We allow long wires 45% of them, which leaves the rest for the spine's own
logic, its connections to the slice pins, the clock trunk and the power vias.
At 45%, about 1,100 wires need 1,100 / (0.45 x 36.5) = 67 um, rounded up to
whole steps of 5.4 um (20 rows) that is 70.2 um, with 2,559 tracks. The
901 wires counted above take 35% of them.

The spine was sized for about 1,100 wires, when the fill page still crossed
whole. As built, more crosses. The lookup-result arbiter sits at the middle
of the north edge, so the results of the west half's inner stages (two 87-bit
buses and their handshakes, about 180 wires that the count above leaves out)
reach across the middle. The table gives the nets with pins on both sides of
the middle line, counted on the placed top of run top_scan_order_1, grouped
by their driver.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Nets crossing the middle line, as placed
     - Nets
   * - Flush row stages
     - 266
   * - Spine gates, most of them on the fill beat bus
     - 245
   * - Lookup-result row stages, their arbiter and the ``rdp_res`` buffer
     - 212
   * - Append responses of slices 2, 3, 6 and 7
     - 165
   * - Command, completion and lookup skid buffers
     - 164
   * - Scan enable and the slices' scan outputs
     - 39
   * - Configuration
     - 36
   * - Event strobes
     - 24
   * - Spine registers, resets, acknowledgements and read-path pins
     - 39
   * - Total
     - 1,190

Before the spine crossings were narrowed, run top_route_2 counted 1,322. On
the global routes of the top from run top_scan_order_1, the nets that cross
the middle line within the spine take 415 of the 1,950 M2 tracks (21%), 526
of the 1,462 M4 tracks (36%) and 340 of the 1,096 M6 tracks (31%), against
23%, 38% and 35% in run top_route_2. The top's 30,000 estimated instances
take about 4,500 um2, a tenth of the spine's 42,460 um2, so wiring and not
cells sets its height.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

Host and AXI ports sit on the west edge within the spine's height, flash
back-end ports on the east edge within it, and read-path ports on the north
edge within the middle channel's width, which their wires run down to the
spine. ``clk_core`` enters at the middle of the south edge, below the middle
channel, and ``clk_axil``, both resets and the scan ports sit on the south edge
within 10 um of it. The pin count on each edge is given in the ZMC integration
notes (Pin sides). The read path's 164 wires fit in the channel's M5 and M7
tracks (209 + 156) at 45%.

Partitions route signals on M1 to M6 and carry power on M1, M2, M5 and M6,
with their supply pins on the M6 straps. The top routes signals on M1 to M7,
and M7 is the only layer that crosses the slices. The top carries power on M5
to M7 in the spine and channels and on an M8 and M9 mesh over the whole die,
with vias from its M7 straps down to the slices' M6 straps.


Power grid and IR drop
----------------------

The specification allows 3% of static drop on each of VDD and VSS. Drops at
the two levels add, so the budget is split 1.0% for a slice and 2.0% for the
top, and 1.0 + 2.0 = 3.0%. The top gets the larger share because its current
crosses the whole die on M8 and M9, from bump sites on a 50 um pitch for each
rail (VDD and VSS in a checkerboard), while a slice feeds its
135.432 x 109.08 um from M5 and M6 straps every 5.4 um, with vias from the top's
M7 straps at every crossing. Over the slices the top's M7 straps come in
pairs every 2.7 um, and M8 and M9 carry 2.0 um straps every 6 um. In the
spine and channels the top's M5 and M6 straps repeat every 10.8 um, twice the
slice's pitch, because the spine needs its M6 tracks for the long buses. The
top's north and south port pins sit on M5 between its M5 straps. At full
activity the macros draw
4 x 2.0 + 6 x 0.8 = 12.8 mW a slice, 102.4 mW for all 80. Cell power comes
from the workload run's activity at sign-off.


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
the top owns the spine wires. Inside, a slice input goes through one buffer to
its boundary register and an output leaves from a flop. The three output
readies are the exception, because they drive the load enables of the slice's
output registers. The top's 450 ps pays for the spine register's clock to
output and the wire to the slice pin, which is short because every spine
register sits beside its slice.


Clock distribution and gating
-----------------------------

``clk_core`` enters on the south edge at the middle channel. Four repeaters,
no more than 50 um apart, carry it up the channel to the spine center, where
the spine's tree starts with an east and a west branch. The trunk is balanced
to the slices' registers, not to their clock pins. A separate branch leaves
the trunk at the spine center and runs east and west along the spine's center
line, with a repeater every 50 um at most, to one driver for each column,
which drives its north and south slice. Delay buffers at the trunk end or on
the branch make each slice's clock pin lead the spine registers' mean arrival
by the slice's own insertion delay, taken from its routed timing views at each
corner, so spine registers and slice registers share an edge. The paths
from the spine into the slices, a few thousand bits, then need no hold
buffers to make up for skew between the levels. ``clk_axil`` enters on the south edge beside
``clk_core`` and drives only the register block. Its root is padded until it
meets ``clk_core`` at the registers that the crossing paths join, so the paths
between the two domains see little skew.

Every clock gate is ``zmc_clock_gate`` around ``ICGx1_ASAP7_75t_R``, with its
test enable on ``scan_en``. Every gate is forced open while its domain is in
reset, and every gate of a slice also through the initialization sweep, so
that synchronous resets and the sweep reach every flop.

In a slice, the boundary registers sit above the root gate. The ready,
occupancy, phase, reset, ``cfg_update`` and ``flush_ack`` flops are clocked
every cycle, and
each input group's data flops sit behind a leaf gate enabled by a load into
that group. The root gate and the five leaf gates hang side by side on
``clk_core``. The root gate clocks everything else, the ten macros included,
each of which gets its own clock buffer at the depth of the leaf buffers. Its
enable comes from flops: any full boundary register, any operation in S1 to
S3, pending responses, flush beats or acknowledgements, the flush engine at
work, the reset, the sweep, and the registered ``cfg_update``. The
configuration strobe is what lets a register write reach an idle slice, for
example a lowered ``FLUSH_HIGH`` that an idle slice's dirty count already
exceeds. At the top, every spine register's data flops are gated by their own
load, the counters by pending event strobes, and the register block's data
flops by AXI activity.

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

The 15% target is the block's, the top and its eight slices together. The top
alone idles at about a quarter of its own full-load power, because its largest
consumer at idle is the core clock trunk, which we don't gate. The trunk and
its delay buffers carry ``clk_core`` to every slice's clock pin, and each
slice's boundary flops (ready, occupancy, phase, reset synchronizer,
``cfg_update`` and ``flush_ack``) take every edge, so that a slice accepts a
command in the cycle it arrives and opens its root gate from there. Gating the
trunk would need a wake-up handshake in front of every slice, which costs a
cycle of append latency. In clean sign-off run 2 the clock network was
1.83 mW of the top's 2.31 mW at idle, against 8.60 mW at full load, while each
slice idled at 1.6% of its own full load.


Scan
----

Every flop is a scan flop and every clock gate opens on ``scan_en``. Chains
never mix clock domains. The slice has 8 chains, stitched in strips by
location after the first global placement, equal in length within one flop.

The top has 16 core chains and one ``clk_axil`` chain. Core chain i runs from
``scan_in[i]`` through chain ``i mod 8`` of the four slices of its row in
order, slices 0 to 3 for chains 0 to 7 and slices 4 to 7 for chains 8 to 15,
and then through its own 552 or 553 spine flops to ``scan_out[i]``. The
slices' scan inputs thus keep the drivers that the RTL gives them, and only
the scan outputs are rewired. Chains 0 to 7 take their spine flops from the
northern half of the spine and chains 8 to 15 from the southern half, split at
the median height and cut into strips of equal count from west to east, so
that all sixteen carry the same number within one. Each strip is walked from
its corner nearer the last slice's scan output. Within a strip the flops
follow their clock gate, one gate after another, so that neighboring links
mostly share a leaf of the tree and need few hold buffers in shift. The
``clk_axil`` chain passes through no slice. It holds only the register
block's flops and the AXI reset synchronizer, 129 flops in all.

The kit's scan flop has only an inverted output, so a chain returns its input
inverted when its length is odd. No chain ends on the first stage of a reset
synchronizer, and where one would, its last two links are swapped.

In the RTL the slice ties its ``scan_out`` low. The top wires ``scan_in[i]``
to the first slice's input, slice to slice, and the last slice to
``scan_out[i]``, and wires ``scan_in[16]`` straight to ``scan_out[16]``. The
flow stitches the slice's chains. In the top it moves the last slice's
``scan_out`` pin of each core chain onto a net of its own, threads the spine
flops from there to the port, and puts the ``clk_axil`` chain in place of the
buffer between ``scan_in[16]`` and ``scan_out[16]``.

Shift leaves every flop and every macro word at random values, in both
domains. The outputs are therefore undefined from the start of a shift until
the resets have acted (ZMC interface, Resets), and both resets must be
asserted together after any scan operation (ZMC integration notes, Reset
sequencing).


Kit update
----------

A yield release of the kit reached the block after sign-off. It is applied
by ECO on the frozen routed databases of both levels (see ZMC integration
notes, Hand-off views) and changes two things.

It bans cells. We read the ban as follows, and the build marks each banned
cell ``dont_use`` in a derived copy of every Liberty file that the design
reads (five cell groups in three Vt at the SS, TT and FF corners).

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Banned
     - Found by
     - Twin in the ECO
   * - Inverters and buffers of drive xp33 and xp67, in R, L and SL
     - A single input, one output whose function is the input or its
       inverse, and a drive of xp33 or xp67 in the name. The hold buffers
       ``HB1xp67`` to ``HB4xp67`` count, and ``NAND2xp33`` does not.
     - ``INVx1`` or ``BUFx2`` of the same Vt
   * - SLVT flip-flops and latches
     - A flip-flop or latch group in the SLVT sequential library
     - The LVT cell of the same function and drive
   * - SLVT clock gates
     - The clock-gating attribute in the SLVT sequential library. An
       integrated clock gate holds a latch, so we take it as banned.
     - The LVT clock gate of the same drive

That gives 51 banned cells, 18 inverters and buffers and 33 SLVT sequential
cells. The flow never used the fractional drives, so the frozen layouts
hold only the second and third kinds: 27 in a slice and 180 in the top. LVT
is the nearest allowed twin of an SLVT register, with the same footprint, so
a swap moves no pin and needs no new wire.

It raises wire capacitance per unit length by 10% on M1 to M5 and by 6% on
M6 and M7, in the layer RC that placement and repair use and in the
extraction rules alike. Resistance stays. The two averaged values of
``set_wire_rc`` (signal and clock) take the 10%, since those routes lie
mostly on M2 to M5.

The derived files are written under ``build/`` at build time and never
committed, and the installed kit is only read. A check holds them to exactly
these differences and fails on an unmodified copy.

