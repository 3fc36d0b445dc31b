ZMC design review
=================

The plan was reviewed before design work by working concrete cases through
it against the requirements alone. Findings R1 to R12 come from that review
and S1 to S5 from a second one. V1 to V4 come from a review of the release 1.1
page-reservation rule by a reviewer who had no part in it and read only the
requirements and the revised sections. F1 and F2 are faults found in release
1.2 and mended in release 1.3. Each row gives the failing case, its
severity, the change made, and the run or check that covers it. Bench runs
are named by their plusargs, directed cases by their names in
``tests/cases/``, and layout and check runs by their records in ``runs/``.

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
     - ``test=resets`` (slices idle with dirty lines, core reset, an append in
       the first ready cycle), ``test=config`` (``FLUSH_HIGH`` lowered on an
       idle dirty slice), cases ``core_reset`` and ``flush_engine``,
       ``runs/four_state_1.rst``
   * - R2
     - Zone words, windows and tags live in macros that reset does not touch,
       so after power-up, a core reset or scan the first append read a random
       zone word.
     - high
     - A 256-cycle sweep after every core reset with every ready low, which
       advances each generation. No completion from before a core reset.
       Test is followed by reset.
     - ``test=resets`` (core reset in mid-traffic, scan shift then both
       resets), cases ``core_reset`` and ``both_resets``,
       ``runs/four_state_1.rst`` (sweep from unknown macro words, then an
       append and lookups), ``runs/scan_shift_1.rst``, ``make gate-resets``
       (``test=resets``, the three reset cases and ``test=random`` seeds 2 and
       3 on the routed top and slices, from random flops and macro words and
       from all ones, with ``scan_en`` held low; fails on a netlist whose slice
       5 reset register is tied high). Not covered: the other bench runs and
       the synthesized netlist at gate level
   * - R3
     - The flush queue was checked for one free entry at issue but filled in
       S2, so two operations two cycles apart both took the last entry, and a
       completion that evicts and finishes a page needs two. A dirty page was
       lost.
     - high
     - Credits taken at issue, two for a completion and one for a fill or
       flush-engine operation.
     - ``test=backpressure`` (flush port stopped while a completion evicts and
       finishes a page in one operation and the next finishing completion waits
       for a credit), model runs ``pipeline`` (credits taken at issue),
       ``pipeline_credits_at_capture`` (one free entry checked at issue: a
       completion and a flush-engine operation two cycles apart both take the
       last entry and a dirty page is lost) and
       ``pipeline_one_completion_credit`` (a completion that evicts and
       finishes its page on one credit)
   * - R4
     - Two operations three cycles apart read and wrote the zone-state file
       on the same edge, outside the bypass, and two appends to one zone got
       the same LBA.
     - high
     - Issue only on even cycles counted from the end of the sweep.
     - ``test=backpressure`` (appends to one zone three cycles apart and at
       other spacings), the issue-phase assertion in every RTL run of ``make
       bench`` and ``make bench-sim`` (no slice issues in reset, in its sweep
       or on an odd cycle after it; fails on RTL copies that issue on every
       cycle or clock the phase flop from the gated root clock), model runs
       ``pipeline`` (issue on even cycles), ``pipeline_odd_spacing``
       (operations three cycles apart: the S1 zone word misses the write) and
       ``pipeline_odd_spacing_lba`` (the second of two appends to one zone gets
       the same offset)
   * - R5
     - An append held at the head of a slice's queue for want of window or
       reservation stopped the host port for all eight slices, and its
       retries halved that slice's completion rate.
     - high
     - No command is held. It is answered with status 6 and the front end
       retries.
     - ``test=backpressure`` (a zone at its window limit retried while the
       other slices take commands and its own slice takes back-to-back
       completions, rates checked), ``test=refusals`` (window full)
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
     - Lookup results and flushes merge along each row, and the spine is
       70 um for a cut of about 1,100 wires. Append responses cross as the
       slice's 45 bits, with zone and LBA formed at the west port. Fill
       pages cross as 144-bit beats, split at the east port by one page
       register shared by all slices.
     - ``runs/top_place_2.rst`` (cut by source), ``runs/top_route_1.rst`` and
       ``runs/top_route_2.rst`` (1,331 and 1,322 nets before the narrowing,
       track shares and congestion on the global routes),
       ``runs/top_scan_order_1.rst`` (1,190 nets counted on the placed top
       after it)
   * - R8
     - The slice core reached 62% only with no halos, and two 256x128 macros
       with pins on one side edge cannot stand side by side with both pin
       edges facing logic.
     - high
     - Core sized with halos and pin-access gaps of at least 3 um, first
       outline 150 x 120 um.
     - ``runs/slice_place_1.rst`` (floorplan check failing on a macro moved
       into its pin-access gap and on utilization), ``runs/slice_place_4.rst``
       (floorplan check of the final core), ``runs/slice_route_2.rst``
       (utilization of the routed database without fill)
   * - R9
     - A trunk balanced to the slices' clock pins clocked the spine registers
       about 125 ps before the slice registers at FF, so each spine-to-slice
       bit needed six or more hold buffers.
     - medium
     - The trunk is balanced to the slices' registers, driving each slice's
       pin early by its insertion delay at each corner.
     - ``runs/top_flat_1.rst`` (flat hold at FF across the hierarchy),
       ``runs/top_cts_2.rst`` and ``runs/top_route_2.rst`` (the top's hold
       buffers, none from the spine into a slice input)
   * - R10
     - The root gate's enable, formed from the input valids after 450 ps
       outside, had 80 to 145 ps for about 100 ps of logic, and a miss lost
       the first transfer after idle.
     - medium
     - Boundary registers sit above the root gate behind their own leaf
       gates, and the root enable comes from flops.
     - ``runs/slice_cts_1.rst`` and ``runs/slice_route_2.rst`` (gating slack
       at SS before the kit update), ``test=backpressure`` (pairs of
       transfers taken back to back after an idle spell), ``test=workload``
       (traffic after the idle phase), ``runs/eco_1.rst`` (gating slack at
       SS under the updated kit: the root gate, now an LVT ``ICGx6p67DC``,
       has 28.2 ps where the SLVT gate had 62.1 ps) and the ECO slice's
       sign-off ``slack`` check, which passes
   * - R11
     - A back end that merged a new-generation flush into an old stored page
       served a fill mixing both, and 16 resets of an empty zone wrapped the
       generation under a fill in flight.
     - high
     - The back end replaces a page of another generation. The generation
       advances only when a zone with data is reset. The fill turnaround is
       bounded.
     - ``test=lookups`` (sixteen rounds of one zone and a late fill of the
       first), ``test=errors`` (a reset of an empty zone keeps the generation,
       one of a written zone advances it), cases ``fill_stale_header`` and
       ``generation_wrap``, model runs ``protocol_header_replace`` and
       ``protocol_header_merge`` (generation in the header alone: passes with
       the replace rule, a fill brings old extents back without it),
       ``protocol_lives`` and ``protocol_merge_always`` (with the full
       generation the replace rule is not needed) and
       ``protocol_generation_wrap`` (a fill waiting across more advances than
       the generation counts). Not model-checked: that only a reset with data
       advances the generation, since the model bounds the advances and not
       time
   * - R12
     - An AXI reset alone put the zone geometry back to its defaults under
       live traffic, so an append ran past the programmed capacity and got
       another zone's LBA.
     - high
     - Configuration resets only while both domains are in reset, and the AXI
       address channels are closed while the core domain is in reset or
       sweeping.
     - ``test=resets`` (AXI reset alone in mid-traffic, core reset alone with
       an AXI read waiting, an access in the first cycle after each reset),
       cases ``axi_reset`` and ``core_reset``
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
     - Case ``generation_wrap`` (sixteen resets of a zone with data and a late
       fill whose header bits match), cases ``fill_stale_header`` and
       ``fill_merge`` (a fill extent of another full generation refused),
       ``test=lookups`` (sixteen rounds, a late fill of the first, a stale
       header dropped and counted), model runs ``protocol_lives`` (full
       generation, passes), ``protocol_header_only`` (header alone: a late fill
       passes and a lookup returns the old life's address) and
       ``protocol_generation_wrap`` (the bound on the full generation)
   * - S2
     - The back end moved a failed block to another location and reported
       that address. The slice kept the group's first base, so lookups of the
       block returned the failed location.
     - high
     - Every completion in a 64-block group must report base plus offset,
       and the back end hides relocation. A disagreeing completion is still
       counted and the base kept.
     - ``test=completions`` (a conflicting base while the page is pinned,
       counted and the base kept). The bench's back end reports base plus
       offset in every other run
   * - S3
     - Three zones of a set kept taking page reservations as they were freed,
       and the fourth was refused on every retry, without bound. Release 1.0
       recorded one refused zone, but a zone refused for another zone's
       record was never recorded itself, and was refused again when the
       recorded zone cleared its record with an append that took no new page
       and retook it with its next page.
     - medium
     - Release 1.1. Each set records one refused zone and keeps a waiting
       flag per zone. The record is kept over appends that need no new page
       and passes, in the order of the zones' places after the recorded one,
       to the next waiting zone when the recorded zone takes its page, is
       reset or finished, or has a command answered with status 1 or 3. A
       refused zone is recorded within three hand-overs. The hand-over is
       worked out in S2, since in S1 it left the slice 62 ps short after the
       ECO. Release 1.0's behaviour is an erratum of that release. Closed in
       release 1.1, whose six configurations give SIGNOFF PASS under the
       release bars (runs/release_1_1.rst).
     - ``test=bystander`` (the bystander pattern in one set of every slice
       with the bound checked, a directed sequence of every status, status 1
       and 3 releases, the bypass through lookups and completions), fails on
       the 1.0 RTL (``make bench-bystander-1.0``), passes on the patched RTL
       and on the ECO netlists from random and all-ones starts; case
       ``reservation_handover``; model runs ``protocol_bystander``,
       ``protocol_three_zones``, ``pipeline``, and the failing
       ``protocol_bystander_1_0``, ``protocol_three_zones_1_0``,
       ``protocol_three_zones_fixed_order`` and
       ``pipeline_waiting_no_bypass``
   * - V1
     - Review of the release 1.1 rule. A recorded zone whose refused command
       is later answered with status 1 (over capacity after an append of its
       own that took no page) may send nothing more, and kept the record with
       its set's count at 0, so a waiting zone was refused without bound.
     - high
     - A command answered with status 1 or 3 releases its zone's record or
       waiting flag as a finish does. The host's obligation names the events
       that end a record.
     - ``test=bystander`` set 50 (status 1 and 3 on the recorded zone and on
       waiting zones), Python model test ``test_reservation_given_up``,
       model run ``protocol_no_overcap_release`` (fails with the release
       taken out)
   * - V2
     - The bound said a recorded zone's retry is admitted once the other
       zones' pages complete, but its own window (status 6 at step 8) or
       capacity can still refuse it.
     - medium
     - The bound is stated for step 9 only. Steps 1 to 8 still apply.
     - Interface and specification text. No bench check reaches a recorded
       zone refused at its own window (a listed gap)
   * - V3
     - The bypass rule did not say which operation in S3 supplies the set's
       count, record and flags. A lookup of another zone between two
       commands of one set could pass on a stale count.
     - medium
     - Every zone operation (command, completion, lookup, fill) carries its
       set's count, record and flags through S2 and S3 and writes them back,
       so the bypass may come from any of them. Flush-engine operations write
       none and are never a source.
     - ``test=bystander`` set 60 (command, two lookups or completions of
       another zone, then a command that needs a page, in consecutive issue
       slots, checked by the issue-order monitor), model run
       ``pipeline_waiting_no_bypass``
   * - V4
     - The specification said the record passes on a reset, where the
       interface says an ok reset, and spoke of appends only where writes
       follow the same rule.
     - low
     - The specification says ok reset and append or write throughout.
     - ``test=bystander`` set 40 (a reset answered with status 4 leaves the
       record and flags, a write off ``wp`` releases a flag)
   * - S4
     - A page left the flush queue when sent, while still short of the flash
       back end. A lookup then missed, and the fill fetched for it lacked the
       page's new extents, so a persisted block had no address.
     - high
     - The page stays in the queue, marked sent, until ``flush_ack``.
       Lookups answer retry until then, and its credit returns with the ack.
     - Case ``flush_retry``, ``test=lookups`` (retry until the page is taken,
       and in three sets of every slice an evicted dirty page answering retry
       behind a stopped flush port, then miss once it is taken),
       ``test=backpressure`` (lookups of pages queued behind a stopped flush
       port), model runs ``protocol_set`` (acknowledged flushes) and
       ``protocol_no_flush_ack`` (a page freed when sent: a lookup misses while
       the back end lacks the page)
   * - S5
     - Test was followed by a core reset only, which left the AXI domain and
       the configuration at the values shift had left, so the first append
       used a random capacity and the first AXI access could hang.
     - high
     - Both resets are asserted together after any scan operation.
     - Case ``both_resets``, ``test=resets`` (scan shift, then both resets,
       an AXI read and an append in the first ready cycle), the scan shift
       check on both final netlists, which asserts both resets after the
       shift and checks the first AXI read and append
       (``runs/scan_shift_1.rst``)
   * - F1
     - A recorded zone filled by an append that needed no new page (after
       ``ZONE_CAP`` was lowered to 230 under a zone at ``wp`` 200) kept its
       set's record, and its status 2 retry did not release it, so the set's
       other zones were refused every new page until the zone was reset or
       finished. A waiting zone filled in this way and later handed the
       record did the same.
     - high
     - Status 2 releases the record and the zone's waiting flag as status 1
       and 3 do, and so does an admission that makes the zone full, so a full
       zone holds neither.
     - ``test=full_zone`` (the case, the same without the retry, and the
       waiting-zone variant, in three sets of every slice), fails on the 1.1
       RTL (``make bench-new-on-1.1``); case ``reservation_full_zone``;
       Python model tests; model runs ``protocol_capacity`` and
       ``protocol_three_zones_capacity``, and the failing
       ``protocol_full_keeps_record``
   * - F2
     - While the flush engine ran it took the one free flush credit that a
       waiting completion needed (a completion asks with two free), and took
       each credit as it came back, so with 240 dirty lines a slice streaming
       back-to-back completions took 311 commands and completions in 1000
       cycles (56 with ``FLUSH_LOW`` 0).
     - high
     - The engine issues only while the completion boundary register is
       empty.
     - ``test=flush_credits`` (both ``FLUSH_LOW`` values, every 1000-cycle
       window from the 100th cycle after the threshold write, and the engine
       finishing once nothing else waits), fails on the 1.1 RTL
       (``make bench-new-on-1.1``); Python model test
       ``test_waiting_completion``; model runs ``pipeline_completion_waits``
       and the failing ``pipeline_engine_takes_credit``
