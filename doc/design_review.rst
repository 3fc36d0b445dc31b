ZMC design review
=================

The plan was reviewed before design work by working concrete cases through
it against the requirements alone. Findings R1 to R12 come from that review
and S1 to S5 from a second one. Each row gives the failing case, its
severity, the change made, and the run or check that covers it. Bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An idle slice's root clock gate stayed shut through a core reset, so
       its reset never acted and the first append afterwards got the zone's
       old write pointer. A lowered ``FLUSH_HIGH`` never reached an idle
       dirty slice either.
     - high
     - Every gate is forced open in reset and during the sweep. A
       configuration write raises ``cfg_update``, which opens the root gate.
     - ``test=resets`` (idle and dirty slices, append in the first ready
       cycle), ``test=config`` (``FLUSH_HIGH`` lowered on an idle dirty
       slice), four-state run
   * - R2
     - Zone words, windows and tags live in macros that reset does not touch,
       so after power-up, a core reset or scan the first append read a random
       zone word.
     - high
     - A 256-cycle sweep after every core reset with every ready low, which
       advances each generation. No completion from before a core reset.
       Test is followed by reset.
     - Every run at gate level from random and all-ones starts,
       ``test=resets`` (core reset in mid-traffic)
   * - R3
     - The flush queue was checked for one free entry at issue but filled in
       S2, so two operations two cycles apart both took the last entry, and a
       completion that evicts and finishes a page needs two. A dirty page was
       lost.
     - high
     - Credits taken at issue, two for a completion and one for a fill or
       flush-engine operation.
     - ``test=backpressure`` (flush port stalled with the queue nearly full
       while completions evict and finish pages), pipeline model
   * - R4
     - Two operations three cycles apart read and wrote the zone-state file
       on the same edge, outside the bypass, and two appends to one zone got
       the same LBA.
     - high
     - Issue only on even cycles counted from the end of the sweep.
     - ``test=cases`` (appends to one zone three cycles apart), assertion on
       the issue phase, pipeline model
   * - R5
     - An append held at the head of a slice's queue for want of window or
       reservation stopped the host port for all eight slices, and its
       retries halved that slice's completion rate.
     - high
     - No command is held. It is answered with status 6 and the front end
       retries.
     - ``test=refusals`` (a zone at its window limit while the same slice
       takes back-to-back completions, rates measured)
   * - R6
     - Fills take issue slots, so with misses filled a slice takes fewer than
       one command, completion or lookup every two cycles.
     - medium
     - No design change. The rate is specified with no fill offered, each
       fill is stated to take one slot, and the rate with fills is printed.
     - ``test=workload`` (both rate figures)
   * - R7
     - With every slice returning to central mergers, the spine's middle cut
       carried 1,950 to 2,350 wires, beyond a 40 um spine's tracks.
     - high
     - Lookup results and flushes merge along each row, append responses
       cross as 45 bits to the west port, and the spine is 70 um for a cut of
       about 1,100 wires.
     - Top global-route congestion, the cut counted on the placed top
   * - R8
     - The slice core reached 62% only with no halos, and two 256x128 macros
       with pins on one side edge cannot stand side by side with both pin
       edges facing logic.
     - high
     - Core sized with halos and pin-access gaps of at least 3 um, first
       outline 150 x 120 um.
     - Slice utilization check on the routed database, floorplan check of
       macro orientation and gaps
   * - R9
     - A trunk balanced to the slices' clock pins clocked the spine registers
       about 125 ps before the slice registers at FF, so each spine-to-slice
       bit needed six or more hold buffers.
     - medium
     - The trunk is balanced to the slices' registers, driving each slice's
       pin early by its insertion delay at each corner.
     - Flat hold at FF across the hierarchy, the top's hold-buffer count
   * - R10
     - The root gate's enable, formed from the input valids after 450 ps
       outside, had 80 to 145 ps for about 100 ps of logic, and a miss lost
       the first transfer after idle.
     - medium
     - Boundary registers sit above the root gate behind their own leaf
       gates, and the root enable comes from flops.
     - Gating slack of the slice at SS before and after the kit update,
       ``test=workload`` (first transfer after its idle phase)
   * - R11
     - A back end that merged a new-generation flush into an old stored page
       served a fill mixing both, and 16 resets of an empty zone wrapped the
       generation under a fill in flight.
     - high
     - The back end replaces a page of another generation. The generation
       advances only when a zone with data is reset. The fill turnaround is
       bounded.
     - Protocol model, ``test=cases`` (write, flush, reset, rewrite and a
       late fill with a stale header)
   * - R12
     - An AXI reset alone put the zone geometry back to its defaults under
       live traffic, so an append ran past the programmed capacity and got
       another zone's LBA.
     - high
     - Configuration resets only while both domains are in reset, and the AXI
       address channels are closed while the core domain is in reset or
       sweeping.
     - ``test=resets`` (AXI reset alone in mid-traffic, core reset with AXI
       accesses in flight, an access in the first cycle after each reset)
   * - S1
     - After 16 resets of a zone with data, a 4-bit generation matched a page
       that the back end had stored long before. A new partial flush merged
       into that stale copy, and a fill then brought old extents back, so
       lookups returned the old addresses.
     - high
     - The generation is 24 bits in the zone word and every extent. A fill
       extent is taken, and the back end merges, only on a full match. The
       header keeps bits [3:0], and a fill whose header differs is dropped
       and counted.
     - Protocol model with the full-generation switch, ``test=cases``
       (generation wrap), ``test=lookups`` (fill extents of another full
       generation refused), ``test=errors`` (header mismatch counted)
   * - S2
     - The back end moved a failed block to another location and reported
       that address. The slice kept the group's first base, so lookups of the
       block returned the failed location.
     - high
     - Every completion in a 64-block group must report base plus offset,
       and the back end hides relocation. A disagreeing completion is still
       counted and the base kept.
     - ``test=errors`` (disagreeing completion counted, base kept, block
       persisted), the bench's back-end model keeps the rule in every other
       run
   * - S3
     - Three zones of a set kept taking page reservations as they were freed,
       and the fourth was refused on every retry, without bound.
     - medium
     - Each set records one refused zone. While it is recorded, the other
       zones get no new page. The record clears when that zone is admitted,
       reset or finished.
     - ``test=refusals`` (the starving pattern, the recorded zone admitted
       within a bounded number of retries), ``test=cases`` (reservation
       starving), protocol model with the record switch, pipeline model
   * - S4
     - A page left the flush queue when sent, while still short of the flash
       back end. A lookup then missed, and the fill fetched for it lacked the
       page's new extents, so a persisted block had no address.
     - high
     - The page stays in the queue, marked sent, until ``flush_ack``.
       Lookups answer retry until then, and its credit returns with the ack.
     - ``test=backpressure`` (lookups of a queued page while the flush port
       is stalled), ``test=lookups``, ``test=cases`` (flush retry), protocol
       model with the acknowledgement switch
   * - S5
     - Test was followed by a core reset only, which left the AXI domain and
       the configuration at the values shift had left, so the first append
       used a random capacity and the first AXI access could hang.
     - high
     - Both resets are asserted together after any scan operation.
     - ``test=resets`` (both resets, then an AXI access and an append in the
       first ready cycle), gate-level runs from random starts
