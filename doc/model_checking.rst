Model checking
==============

The zone and map-page rules and the slice pipeline are checked with two
Murphi models, ``model/zmc_protocol.m`` and ``model/zmc_pipeline.m``. Rumur
turns each model into a C verifier that visits every reachable state, at the
smallest sizes at which requests still meet on one zone, one cache set and one
flush queue. ``make model`` generates, compiles and runs every configuration
in ``build/model/`` and prints a table of the results. It runs outside CI, on
at most four threads, and stops any run after five minutes, which then counts
as a failure.

Each model has a few constants that switch off one rule of the design. A run
with a rule switched off must fail with a named message, so every check that
guards a review fix is seen to fail once. Wherever the model can show it,
the message is the fault as a port or the host sees it, and the results
table names the review case that each run covers. Idle fields (an invalid
line, a free queue entry, a bubble in the pipeline) are left undefined, which
keeps them from multiplying the states, and a model that reads one is
stopped with an error.


Protocol model
--------------

The protocol model is one cache set of one slice with the agents around it,
and every step is one message handled whole. The host appends (one or two
blocks), resets and finishes. The flash back end completes appended blocks in
any order, takes flushed pages from the slice one at a time in queue order,
stores them and acknowledges each. The read path fetches a page after a lookup
misses, and the back end delivers it as a fill at any later time, across any
number of resets. A core reset clears the slice, the mergers and the
completions in flight and keeps the back end's store and any fill in flight.

The slice holds the zone words with their lap-parity window, the set's lines
with pin and dirty state, the reservation count, the refused-zone record with
the set's waiting flags, and the flush queue. A completion needs two free
queue entries and a fill or flush-engine step one, as the credits require. The
flush engine may take any dirty unpinned line at any time, which covers every
setting of ``FLUSH_HIGH`` and ``FLUSH_LOW``.

Physical addresses are not numbers in the model. Every extent carries the
life of its zone in which it was written, and an extent is right when that
life is the zone's current one. Since every completion of a group reports the
group's base (the back end's obligation), the life is all that tells two bases
apart. The hardware generation is the life modulo 4 (two bits standing for
24) and the page header keeps it modulo 2 (one bit standing for four).
With ``FULL_GENERATION`` off the extents carry no generation, as in the plan
before review case S1, so the back end merges and a fill is taken on the
header alone. ``ZONE_LIVES`` sets how many lives the zone of the lives run goes
through. A fill may be fetched in any of them and delivered in any later one,
so it waits across at most ``ZONE_LIVES - 1`` advances of the generation.

The review fixes that can be switched off are the full generation
(``FULL_GENERATION``), the back end's replace rule (``STORE_REPLACE``), the
refused-zone record (``REFUSED_RECORD``) and the flush acknowledgement
(``FLUSH_ACK``). Without the acknowledgement a page leaves the queue, and its
credit returns, as soon as it is sent, and it then waits in the merger.

``FAIR_HANDOVER`` gives the page-reservation rule of release 1.1, and off it
gives the rule of release 1.0. In release 1.1 the record is kept over an
append that takes no new page, and a zone refused for another zone's record
sets its own waiting flag. When the recorded zone is admitted with a new page,
becomes full, is reset or finished, or has an append answered over capacity
(status 1) or zone full (status 2), the record passes to the first waiting
zone after it in set order, whose flag is cleared. The record clears only
when no zone waits. The same events of a waiting zone clear its own flag.
With ``FULL_RELEASE`` off, a zone made full by an append that needs no new
page keeps the record and its flag, and so does one answered zone full. In release 1.0 the record
clears on every admission, reset or finish of the recorded zone, and a zone
refused for it is not remembered. With ``CYCLIC_HANDOVER`` off the record passes to
the waiting zone with the lowest place in the set instead.

A refused zone can be filled without a new page only when ``ZONE_CAP`` is
lowered after its refusal. With ``CAPACITY_WRITE`` on, the host may set
``ZONE_CAP`` to the end of the first page (4 blocks) or back to the zone's
size between any two messages. The capacity runs have no map cache, as the
three-zone run, since the capacity write multiplies the states, and the
reservation rules read no line.

A completion or fill that misses may take any way of the best class (invalid,
then clean unpinned, then dirty unpinned). The LRU order picks one of these,
so the results hold for it and for any other order. The model then needs no
LRU state and its ways are interchangeable, which cut the set run from about
3.9 to 1.0 million states.

The model runs in three configurations. One set with every generation value
was far past five minutes (16 million states were not enough for two lives of
two zones), and so was a set of three zones with its lines and flush queue.
After five minutes on four threads that run had explored 5.7 million states
with 440,000 still queued, and 7.7 million with 550,000 queued when an append
took one block only. The three-zone run therefore leaves out the map cache
(``MAP_CACHE`` off).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Size
     - Design
     - Set run
     - Lives run
     - Three-zone run
   * - Zones in the set
     - 4
     - 2
     - 1
     - 3
   * - Ways, reservation limit
     - 4, 4 pages
     - 2, 2 pages
     - 2, 2 pages
     - none, 2 pages
   * - Window
     - 256 blocks
     - 4 blocks
     - 4 blocks
     - 4 blocks
   * - Page
     - 4 extents of 64 blocks
     - 2 extents of 2 blocks
     - 2 extents of 2 blocks
     - 2 extents of 2 blocks
   * - Zone capacity
     - ``ZONE_CAP``
     - 8 blocks (2 pages)
     - 12 blocks (3 pages)
     - 8 blocks (2 pages)
   * - Blocks an append
     - 1 to 64
     - 1 or 2
     - 1 or 2
     - 1 or 2
   * - Flush queue
     - 4 pages
     - 2 pages
     - 2 pages
     - none
   * - Generation, header
     - 24 bits, 4 bits
     - 2 bits, 1 bit
     - 2 bits, 1 bit
     - not used
   * - Lives of a zone
     - unbounded
     - 1
     - 4 (5 in the wrap run, 2 in the header runs)
     - 1

The window is as long as a page, as at 256 blocks, so a zone has at most two
pages in flight and an append can need two new pages at once.

These properties are checked in every state or at the step that could break
them:

* ``dp`` moves only over contiguous persisted blocks and stops at the first
  gap, checked against the back end's own record of the completions it sent.
  The window bits of the blocks in flight agree with that record.
* An admitted append hands out no block that was already completed, and
  ``wp`` never passes the capacity.
* A page is flushed only when none of its persisted blocks is at or above
  ``dp``, and ``dp`` never passes the end of a page other than the completing
  block's own.
* The reservation count equals the pages in flight of the set's zones.
* No dirty page is lost. Every persisted extent of a zone's current life is
  in its line, in the flush queue, on its way to the back end or in the
  back end's store.
* A lookup below ``dp`` answered mapped gives an extent of the current life.
  One answered miss is given only when the back end's store holds the
  extent, so the fill the read path fetches will have it.
* Every cached extent is of its zone's current life. A completion that finds
  its extent cached with another base keeps the cached one, as the slice
  does, so this check also keeps ``EXTENT_CONFLICT`` at zero with a back end
  that keeps its obligations.
* A completion that misses always finds an unpinned way.
* A recorded zone is admitted within one retry once the pages that the
  other zones of its set had in flight when it was recorded have completed,
  whatever the other zones ask for meanwhile. This holds whether it was
  recorded at its own refusal or by a handover. A page counts as completed
  when ``dp`` has passed its end or its zone has nothing in flight. No append
  needs more pages than an idle set has. Rumur's liveness only asks that a
  good state stay reachable, which holds even without the record, so the wait
  is checked as this bound on retries instead.
* A zone refused for another zone's record is recorded within ``ZONES - 1``
  handovers (with ``CHECK_BYSTANDER``). For every zone so refused the model
  counts the times the record has since left a zone without going to it, and
  a refusal for another zone's record after ``ZONES - 1`` of them is an
  error. A record that clears while the zone waits counts as one. The count
  ends when the zone is recorded, takes a new page, becomes full, is reset or
  finished, or has an append answered over capacity or zone full.
* No zone is refused for the record of a full zone.
* A waiting flag is set only while another zone is recorded.
* With the completion register, no flush-engine operation issues while a
  completion waits with fewer than two credits free.
* From every state, a state can be reached in which every zone has
  ``dp == wp`` and the flush queue is empty. This is the deadlock check.
  Rumur's own deadlock detection is off, because an append can always be
  tried and no state is ever stuck.

A completion that the back end never sent (a second completion of a block, or
one outside ``[dp, wp)``) is an error in the slice's handler.

What the cut-down sizes leave out:

* The set run gives each zone one life, so no zone of it is reset with data
  and there is no core reset. Resets with data, core resets, stale fills and
  pages of old lives in the queue and the store are checked in the lives run,
  which has one zone. A reset of one zone while another zone of the set holds
  lines is checked only for zones without data.
* Writes are not separate. A write at ``wp`` takes the append's path. A
  write at another offset (status 3) acts on the record and the waiting flags
  exactly as an append over capacity, which the model has, and changes
  nothing else.
* One set and one slice. Other sets share only the flush queue, whose credit
  rules the pipeline model checks.
* ``ZONE_CAP`` takes only two values, and changes only in the capacity runs.
  With a fixed capacity no recorded or waiting zone is ever filled without a
  new page, so the other runs do not reach the release of a full zone.
* At most one fill in flight.
* Three zones compete for the record only in the three-zone run, which has
  no lines, flush queue, back end store or fills. Its completions only set
  window bits and move ``dp``, and the checks of lookups and lost pages are
  off. The reservation rules read only the zone words, the
  count, the record and the waiting flags, so they lose nothing by the cut.
  A fourth zone of the set, and with it the third handover of the bound, is
  not checked.
* Time. The lives run bounds the generation advances that a fill waits
  across, not the cycles. The rule that only a reset of a zone with data
  advances the generation is what turns the fill turnaround of the ZMC
  interface into such a bound, and it is not checked.
  A reset of an empty zone never advances the generation in the model.
* The counters, the response fields and the timing of the top.
* Power-up, where the generations start from whatever the macros held. The
  model starts with an empty store.


Pipeline model
--------------

The pipeline model follows one slice cycle by cycle, with the stages, the
bypass and the credits of the ZMC specification (Slice pipeline, Flush queue
and credits) and nothing else. Every rule is one clock edge with the
operation chosen for S0, or a bubble. The operations are append, finish,
reset, completion of any appended block not yet completed, lookup, fill
(current or old generation, both extents) and flush engine (a way offered by
the finder). The flush port acknowledges the oldest queued page between any
two edges.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - What the model does
   * - S0
     - Issue on even cycles. Credits taken. Zone word read from the
       register file, window word read (completions), tags read, set flags
       read (with the record and the waiting flags).
   * - S1
     - Zone word and set flags taken from the S3 operation's registers when
       it names the same slot or writes the set's flags. Checks and admission,
       window merge and write, tag compare and update and write, data read
       address. Credits the operation cannot use are returned.
   * - S2
     - Contiguity scan from the registered window word, data merge and
       write, flush capture, pin, dirty and LRU flags, reservation count,
       record and waiting flags. A completion's page credit is returned when
       the page did not finish.
   * - S3
     - Zone word and set flags written.

The review fixes that can be switched off are fixed-phase issue
(``FIXED_PHASE``, off meaning any spacing of two cycles or more), credits
taken at issue (``CREDITS_AT_ISSUE``, off meaning that one free queue entry
is checked at issue and nothing is reserved, as in the plan before review
case R3), two
credits for a completion (``TWO_FOR_COMPLETION``) and the refused-zone record
(``REFUSED_RECORD``). ``FAIR_HANDOVER`` gives the release 1.1 rule as in the
protocol model. With ``WAITING_BYPASS`` off, S1 takes the waiting flags from
the copy read at issue even when the S3 operation has written them, while the
rest of the set flags are still bypassed. With ``COMPLETION_REGISTER`` on, the
back end first offers a completion into the boundary register, which holds it
until it issues, and the flush engine issues only while that register is
empty (``ENGINE_YIELDS``). Which appended block the register holds is left
to the issue choice.

The zone-state file has one read and one write port and returns the old word
when a read and a write of one address meet on an edge. The window, tag and
data memories have one port each, and a read and a write in one cycle is an
error. A read keeps its data until the next read, and the model undefines it
once it has been used.

The checks:

* Every operation sees the state that transaction order gives it. In S1 the
  zone word and set flags after the bypass must equal the values the earlier
  operations left, which are the S3 operation's registers when it wrote them
  and the tables otherwise. The window and tag words read in S0, and the line
  read in S1, must equal the tables when they are used.
* No write is lost. A lost or late write shows up at the next read check of
  that table, and when the pipeline is empty the pin and dirty flags and the
  reservation count must agree with the tags and zone words.
* Credits are never negative (a range error in the model) and never leak.
  Free credits, credits held in S1 and S2, and queued pages always add up to
  the four entries. No operation captures more pages than the credits it kept,
  and the queue never overflows.
* No admitted append is given an offset that an earlier append of the same
  zone life got. This is the host's view of a lost zone-word write. A lost
  write stops at the S1 check first, unless ``CHECK_STAGES`` is off.
* The recorded zone is admitted within one retry once the zones that had a
  page in flight when it was recorded have nothing in flight, as in the
  protocol model, also after a handover. The recording and the completions
  are followed in transaction order, at S1 and at a completion's S2.
* A waiting flag is set only while another zone is recorded.
* With the completion register, no flush-engine operation issues while a
  completion waits with fewer than two credits free.

Two zones share one set of one way with a reservation limit of one page.
Each zone has one page (capacity 4, two extents of two blocks), the window is
4 blocks, the queue has 4 pages as in the design, the generation has one bit,
and an append takes one or two blocks. Lookups are made at the first block of
each extent. With one way every completion that misses evicts the other
zone's line, which is what exercises the credits.

What this leaves out:

* The LRU order and lines of several ways, including two pages of one zone
  and appends that need two new pages at once (the protocol model has these).
* The handover order, because of two zones at most one waits. The protocol
  model's three-zone run checks it.
* A full zone that holds the record or a flag. The capacity is one page and
  fixed, so a zone is filled only by an append that takes a new page or by a
  finish, and the release at status 2 or at an append that fills the zone
  without a new page is never reached. The protocol model's capacity runs
  check it.
* Operations of different sets, which share only the credits. The set
  bypass is then simply not taken.
* Boundary registers other than the completion register of the runs that
  have it, round-robin arbitration, response buffers, the two-beat fill
  register and core reset.
* Throughput. Issue is a free choice, so a completion may wait for any
  number of slots in the model, and the rate that the engine of release 1.2
  took from completions cannot be shown. The run with ``ENGINE_YIELDS`` off
  fails on the check above instead, and the bench's ``flush_credits`` run
  measures the rate. Holding the engine off only removes choices from a
  model in which the engine may always stay idle, so the other checks lose
  nothing to it.
* The page contents in the flush queue. The line read for a capture is
  checked against the data memory instead.
* Whether a queued page has been sent. Only its acknowledgement, which
  returns the credit, matters to the pipeline.

The queue keeps the design's four entries, so that two completions that both
keep their credits can be in flight at once.

The run with credits checked at capture leaves out lookups (``LOOKUPS``
off), which take issue slots but no credits. It needs one thread to give the
shortest trace, and with lookups it took about four of the five minutes.


Results
-------

The table is from one run of every target on the project machine, one after
another, while other jobs shared it. The check time is Rumur's own, and the
wall time adds generating and compiling the verifier. Both vary by about a
fifth with the machine's load. A clean ``make model`` took 25 minutes. The
pipeline run is the nearest to the limit, with 235 s of checking. If it passes
five minutes, lookups are the first thing to leave out, as the run with
credits checked at capture does. The case column names the review case of the
ZMC design review that a run covers. The row of
``protocol_no_overcap_release`` comes from its first run, beside two sign-off
runs. A clean ``make model`` of all 24 runs after it was added took 21
minutes with the machine otherwise idle, and every run ended as expected
with the state count the table gives.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 24 8 10 5 5

   * - Run
     - Switches
     - Case
     - Expected
     - Result
     - States
     - Check (s)
     - Wall (s)
   * - ``protocol_set``
     - none
     - S3, S4
     - pass
     - pass
     - 1,240,448
     - 121
     - 144
   * - ``protocol_lives``
     - ``LIVES_RUN``
     - R11, S1
     - pass
     - pass
     - 565,238
     - 27
     - 40
   * - ``pipeline``
     - none
     - R3, R4, S3
     - pass
     - pass
     - 39,870,376
     - 235
     - 261
   * - ``protocol_bystander``
     - ``CHECK_BYSTANDER`` on
     - S3
     - pass
     - pass
     - 1,240,448
     - 141
     - 160
   * - ``protocol_three_zones``
     - ``CHECK_BYSTANDER`` on, ``ZONES`` 3, ``MAP_CACHE`` off, ``WAYS`` 1
     - S3
     - pass
     - pass
     - 1,257,677
     - 111
     - 127
   * - ``protocol_capacity``
     - ``CHECK_BYSTANDER`` on, ``CAPACITY_WRITE`` on, ``MAP_CACHE`` off, ``WAYS`` 1
     - S3
     - pass
     - pass
     - 18,816
     - 1
     - n/a
   * - ``protocol_three_zones_capacity``
     - as ``protocol_three_zones``, ``CAPACITY_WRITE`` on
     - S3
     - pass
     - pass
     - 2,520,166
     - 179
     - n/a
   * - ``protocol_merge_always``
     - ``LIVES_RUN``, ``STORE_REPLACE`` off
     - R11
     - pass
     - pass
     - 808,677
     - 41
     - 67
   * - ``protocol_header_replace``
     - ``LIVES_RUN``, ``FULL_GENERATION`` off, ``ZONE_LIVES`` 2
     - R11
     - pass
     - pass
     - 35,419
     - 1
     - 18
   * - ``protocol_header_merge``
     - as above, ``STORE_REPLACE`` off
     - R11
     - "cached extents belong to the zone's current life"
     - fails
     - 36,060
     - 4
     - 20
   * - ``protocol_header_only``
     - ``LIVES_RUN``, ``FULL_GENERATION`` off, ``CHECK_BASES`` off
     - S1
     - "lookup answered mapped gives the current life's address"
     - fails
     - 9,401
     - 1
     - 21
   * - ``protocol_generation_wrap``
     - ``LIVES_RUN``, ``ZONE_LIVES`` 5, ``CHECK_BASES`` off
     - R11, S1
     - "lookup answered mapped gives the current life's address"
     - fails
     - 16,395
     - 2
     - 18
   * - ``protocol_no_flush_ack``
     - ``FLUSH_ACK`` off
     - S4
     - "lookup answered miss only when the back end holds the extent"
     - fails
     - 1,636
     - 1
     - 20
   * - ``protocol_no_refused_record``
     - ``REFUSED_RECORD`` off
     - S3
     - "recorded zone admitted within one retry once its set's earlier pages complete"
     - fails
     - 1,683
     - 0
     - 26
   * - ``protocol_bystander_1_0``
     - ``CHECK_BYSTANDER`` on, ``FAIR_HANDOVER`` off
     - S3
     - "zone refused for another zone's record is recorded within ZONES-1 handovers"
     - fails
     - 7,132
     - 1
     - 25
   * - ``protocol_three_zones_1_0``
     - as ``protocol_three_zones``, ``FAIR_HANDOVER`` off
     - S3
     - "zone refused for another zone's record is recorded within ZONES-1 handovers"
     - fails
     - 93,044
     - 8
     - 28
   * - ``protocol_three_zones_fixed_order``
     - as ``protocol_three_zones``, ``CYCLIC_HANDOVER`` off
     - S3
     - "zone refused for another zone's record is recorded within ZONES-1 handovers"
     - fails
     - 90,943
     - 10
     - 33
   * - ``protocol_no_overcap_release``
     - ``OVERCAP_RELEASE`` off
     - S3, V1
     - "no zone refused for the record of a zone answered over capacity"
     - fails
     - 34,323
     - 9
     - 33
   * - ``protocol_full_keeps_record``
     - as ``protocol_capacity``, ``FULL_RELEASE`` off
     - S3
     - "no zone refused for the record of a full zone"
     - fails
     - 3,220
     - 1
     - n/a
   * - ``protocol_pin_when_idle``
     - ``PIN_IN_FLIGHT_ONLY`` off
     - none
     - "completion found no unpinned way"
     - fails
     - 672
     - 0
     - 21
   * - ``pipeline_odd_spacing``
     - ``FIXED_PHASE`` off
     - R4
     - "S1 zone word differs from transaction order"
     - fails
     - 316
     - 0
     - 32
   * - ``pipeline_odd_spacing_lba``
     - ``FIXED_PHASE`` off, ``CHECK_STAGES`` off
     - R4
     - "append address handed out twice"
     - fails
     - 316
     - 0
     - 33
   * - ``pipeline_credits_at_capture``
     - ``CREDITS_AT_ISSUE`` off, ``LOOKUPS`` off
     - R3
     - "flush queue overflow, dirty page lost"
     - fails
     - 8,517,687
     - 187
     - 220
   * - ``pipeline_one_completion_credit``
     - ``TWO_FOR_COMPLETION`` off
     - R3
     - "operation captured more pages than its credits"
     - fails
     - 2,194,355
     - 41
     - 78
   * - ``pipeline_page_credit_in_s1``
     - ``KEEP_PAGE_CREDIT`` off
     - R3
     - "operation captured more pages than its credits"
     - fails
     - 109,185
     - 2
     - 34
   * - ``pipeline_no_refused_record``
     - ``REFUSED_RECORD`` off
     - S3
     - "recorded zone admitted within one retry once its set's earlier pages complete"
     - fails
     - 21,310
     - 1
     - 32
   * - ``pipeline_waiting_no_bypass``
     - ``WAITING_BYPASS`` off
     - S3
     - "S1 set flags differ from transaction order"
     - fails
     - 21,292
     - 1
     - 31
   * - ``pipeline_completion_waits``
     - ``COMPLETION_REGISTER`` on, ``LOOKUPS`` off
     - none
     - pass
     - pass
     - 47,478,879
     - 215
     - 234
   * - ``pipeline_engine_takes_credit``
     - as above, ``ENGINE_YIELDS`` off
     - none
     - "flush engine took a credit that a waiting completion needs"
     - fails
     - 2,405,874
     - 31
     - 52

The design as specified passes both models, and every failing run fails with
the message it is expected to print. Its trace is in its log. The
merge-always run shows that the back end's replace rule is not what keeps old
extents out of the cache (see below). The page-reservation rule of release
1.1 passes ``protocol_bystander`` and ``protocol_three_zones``, which also
check the wait of a zone refused for another zone's record. The rule of
release 1.0 fails that check with two zones and with three. With two zones
under release 1.1 the check adds no state, because the zone it follows is
exactly the waiting zone and its count stays at zero, so ``protocol_set``
and ``protocol_bystander`` visit the same states.

The capacity runs pass the rule that a full zone lets go of the record and
its flag, and the rule of release 1.1 fails ``protocol_full_keeps_record``:
a recorded zone filled by a one-block append after ``ZONE_CAP`` is lowered
keeps the record, and the other zone is refused for it. These three rows come
from one ``make model`` of all 27 runs, in which every other run visited the
states the table gives. Their wall times were not taken one by one.


What the models decided
-----------------------

Writing the models forced these choices. Those not yet in the ZMC
specification or the ZMC interface should be stated there.

* A line is pinned only while its zone has a block in flight in its page.
  With ``dp == wp`` nothing is pinned, even when the page holds ``dp``. A
  rule that pins the page holding ``dp`` lets a completion find no way
  (``protocol_pin_when_idle``).
* A completion never makes ``dp`` pass the end of a page other than its own,
  because ``dp`` moves only when the completed block is at ``dp`` and the
  window is no longer than a page. The sentence in the ZMC interface
  (Completions) about a page that ``dp`` passes because of a completion in
  the next page describes a case that cannot occur.
* The reservation limit must be at least the two pages one append can need.
  With a limit of one, an append that crosses a page boundary is refused for
  ever (seen while sizing the lives run). The design's limit of four is safe.
* The per-extent check of the full generation is what keeps old extents out.
  A back end that always merges under the mask passes, so its replace rule is
  not needed for correctness. The fill turnaround bound is not needed either,
  since the lives run lets a fill wait across all four lives. Without the
  full generation both are needed. With the header alone and fills kept
  within its values the design passes (``protocol_header_replace``), and
  without the replace rule a merged page brings old extents back
  (``protocol_header_merge``).
* The full generation must not wrap while a page of an older life of the
  zone can still come back from the back end. With a 2-bit generation a stale
  page passes after four advances (``protocol_generation_wrap``). At 24 bits
  that is 2^24 advances of one zone, by resets with data and core resets. The
  specification should state this bound and the reason it holds.
* After power-up the generations are random, so a page stored before the
  power cycle matches with a chance of 2^-24. The back end should hold no map
  page across a power cycle. The models do not cover power-up.
* The victim order within a class does not matter for correctness. LRU is a
  performance choice.
* A fill that brings nothing the line lacks takes no way and changes nothing.
  A lookup matches a queued page of any generation.
* The host must retry a status 6 append, or reset or finish its zone,
  because a recorded zone blocks new pages for the others. The recorded zone
  is then admitted within one retry once the pages in flight when it was
  recorded complete.
* In release 1.0 the record bounds the wait of the recorded zone only. A
  zone refused because another zone is recorded is not remembered. The
  recorded zone clears its own record with an append that needs no new page
  and takes it again with the next one, so the other zone is refused by two
  records in turn (``protocol_bystander_1_0``). The three-zone run finds
  another way, in which the recorded zone, still empty, drops the record by a
  reset and takes it again with its next append
  (``protocol_three_zones_1_0``). Release 1.1 keeps the record over an
  append that needs no new page and hands it on to the zones it refused.
* We keep the waiting flags beside the record, one for each zone of the set,
  in the set flags that are read at issue and written in S3. A flag is set
  only while another zone is recorded, and never for the recorded zone, so
  the handover never has to look at the recorded zone's own flag. Both
  models check this in every state. Written once without clearing the flag
  of the zone it records, the handover failed this check in both models.
* The handover must search from the place after the recorded zone. Each
  handover that passes a waiting zone then brings the record nearer to it in
  set order, so the zone is recorded within ``ZONES - 1`` handovers. A search
  from place 0 lets the record pass between the first two places while the
  zone at the third waits (``protocol_three_zones_fixed_order``).
* The bound is stated in handovers. A zone refused for another zone's record
  is recorded within ``ZONES - 1`` handovers (three in the design), and from
  then on the recorded zone's own bound holds. Handovers by a reset or a
  finish give no page, so at most ``ZONES - 1`` page-taking admissions of
  the other zones come first. A zone that appends within its own pages while
  it waits keeps its flag.
* A command answered with status 1 or 3 can never be admitted, so the
  record passes on and the zone's flag clears. Both models reach this with a
  recorded zone that asks for more blocks than its capacity leaves. The
  bounds hold without that step too, because they are stated on refusals and
  the model never obliges the recorded zone to retry. What it prevents, a
  set blocked by a recorded zone whose host only sends such commands, the
  message model checks as a safety property: no zone is refused for the
  record of a zone that has had a command answered over capacity since it
  was recorded. Without the step that fails
  (``protocol_no_overcap_release``). Status 3 is not a separate command in
  the models (writes take the append's path), so only status 1 is checked
  this way; the bench covers both.
* A zone recorded by a handover waits for the pages in flight just after the
  operation that hands the record on, which include the new pages of a
  zone admitted in that operation.
* With two zones the handover order cannot matter, so the model gives both
  zones place 0 and Rumur's symmetry reduction still treats them as
  interchangeable. With places 0 and 1 the bystander run had twice the
  states (2,480,886 against 1,240,448).
* In the pipeline the waiting flags need the same S1 bypass as the record.
  Without it an operation issued two cycles after a refusal for another
  zone's record reads the flags as they were before that refusal. A handover
  in its S1 then clears the record instead of passing it on, and its S3 write
  drops the new flag (``pipeline_waiting_no_bypass``). With two zones the
  dropped zone is recorded at its next retry anyway, so at the model's size
  the fault shows only at the stage check, and the bench needs a third zone
  to see it at the ports.
* In the pipeline, every operation reads the set flags in S0 and is a bypass
  source in S3, lookups included (they move the LRU order). Unused credits
  return at the end of S1, and a completion keeps its page credit only when
  its block is at ``dp``. Returning that credit in S1 in every case loses a
  page (``pipeline_page_credit_in_s1``).


Counterexamples and directed tests
----------------------------------

Each failing run gives a concrete sequence. Below, the model's trace is
followed by the directed test at full size. Zones A, B, C and D are four
zones of one set, 512 apart (for example zones 0, 512, 1024 and 1536, which
share slice 0 and set 0). Their places in the set are 0 to 3 in that order,
so the handover after A looks at B, C and D in turn. An append of 256 blocks
stands for four appends of 64. Statuses are those of release 1.1.

Generation compared in the header only (``protocol_header_only``)
  In the model, zone A appends blocks 0 to 8, one or two at a time, and
  completes blocks 0 to 4, so page 0 is finished, flushed, stored and
  acknowledged. Completing block 8 (page 2) evicts the clean page-0 line. A
  lookup of block 0 misses and the read path fetches page 0. Two core resets
  follow. A appends one block, the old fill arrives and passes the 1-bit
  header check, and the completion of block 0 finds the old extent with
  another base and keeps it. A lookup of block 0 then returns the old life's
  address.

  At full size, zone A appends and completes 256 blocks, so page 0 is
  flushed, and four other pages of the set evict its line. The bench looks up
  block 0 and holds the map read, then gives 16 core resets (or 16 rounds of
  append one block, complete and reset). It appends one block to A, delivers
  the held fill (header bits equal to the zone's, extents of the old full
  generation) and completes block 0 at a new address. The fill must take
  nothing and not be counted in ``FILL_DROPPED``, ``EXTENT_CONFLICT`` must
  stay 0, and a lookup of block 0 must return the new address.

Generation wrap (``protocol_generation_wrap``)
  In the model this is the same sequence with four core resets, after which
  the 2-bit full generation equals the old one. There is no bench test,
  because at 24 bits the wrap needs 2^24 advances. The bound goes into the
  specification instead.

Header generation without the replace rule (``protocol_header_merge``)
  In the model, zone A writes and persists all three pages in its first
  life, page 0 and page 1 are finished and stored, and the flush engine
  sends page 2 with both extents. After a core reset, A writes the pages
  again. Page 2 gets only block 8 and is flushed with its first extent, which
  the back end merges into the stored page although the header differs. The
  fill of page 2 then brings the second extent of the first life into the
  cache. There is no bench test, because the design carries the full
  generation, with which the same back end passes
  (``protocol_merge_always``).

Page retired before the back end has it (``protocol_no_flush_ack``)
  In the model, zone A persists its only block. Zone B has page 0 in flight,
  takes page 1 and completes block 4, which evicts A's dirty line into the
  flush queue. The page leaves the slice and, without the acknowledgement,
  frees its entry at once. A lookup of A's block 0 then answers miss while
  the page is still on its way to the back end, so the fill that follows
  lacks it.

  At full size, ``fbe_flush_ready`` is held low. A appends and completes one
  block. B appends 256 blocks and completes block 0, and C and D each append
  64 blocks and complete block 0, which fills the other three ways (count 3).
  B appends one more block (count 4) and completes block 256, which evicts
  A's line. Lookups of A's block 0 must answer retry (4) until the port takes
  the page and the acknowledgement comes back. After that a lookup misses,
  and the fill of the stored page makes it mapped with A's address.

Starvation without the refused-zone record (``protocol_no_refused_record``)
  In the model, with a limit of two pages, zones A and B have one page each in
  flight. B asks for a second page, is refused and is recorded. A's only
  block in flight completes, so the page A held at the refusal is done, and A
  asks for a new page and is admitted. B's retry is refused although the
  pages it waited for have completed. With the record, A gets status 6 and
  B's retry is admitted.

  At full size, B and C each append 256 blocks, complete block 0 and append
  one more block, so each has two pages in flight and the count is 4. A's
  append of one block gets status 6 and A is recorded. B completes blocks 1
  to 255, which frees one page. D's append of one block must get 6 while A is
  recorded. A's retry is admitted and the record passes to D, and D's next
  retry gets 6 until another page frees.

Record of release 1.0 (``protocol_bystander_1_0``)
  In the model, with a limit of two pages, B appends block 0, A appends
  block 0, B appends blocks 1 and 2 and A appends blocks 1 and 2, all
  admitted, so both have page 0 in flight. B completes block 0 and appends
  blocks 3 and 4, which need page 1, and is refused and recorded. A completes
  block 0 and appends blocks 3 and 4, and is refused for B's record. B
  appends block 3, which needs no new page, is admitted and clears the
  record. B appends block 4, is refused and recorded again, and A's retry is
  refused by the second record. Under release 1.1 the same statuses come
  back, but B stays recorded throughout and A waits.

  At full size, C appends 256 blocks, completes block 0 and appends one more
  block (count 2). A appends 256 blocks (count 3) and B appends 255 blocks
  (count 4). B completes block 0 and appends two blocks, which need B's page
  1, and gets 6. A completes block 0 and appends one block, which needs A's
  page 1, and gets 6. B appends one block (ok, no new page) and then one more,
  which gets 6, and A's retry gets 6. C completes blocks 1 to 255 (count 3).
  A's retry gets 6, and B's retry is admitted and hands the record to A (count
  4). C completes block 256 (count 3). D's append of one block must get 6 and
  A's retry must be admitted. Under release 1.0 A is not remembered, so B's
  admission clears the record, D is admitted and A's retry gets 6.

Three zones under release 1.0 (``protocol_three_zones_1_0``)
  In the model, with a limit of two pages, A and B append one block each,
  and C's append of one block is refused and recorded. A appends two blocks
  in page 0, completes block 0 and appends two blocks that need page 1, and
  is refused for C's record. C is reset, which clears the record, appends
  one block and is recorded again. After a second reset and append, A is
  refused by C's third record. Under release 1.1 the first reset hands the
  record to A.

  At full size, A appends 256 blocks (count 1), B appends 256 blocks,
  completes block 0 and appends one more block (count 3), and D appends one
  block (count 4). C's append of one block gets 6. A completes block 0 and
  appends one block, which gets 6. C is reset (ok) and appends one block,
  which gets 6, and this is done twice. A's retry gets 6. D completes block 0
  (count 3). C's retry must get 6 and A's retry must be admitted, which hands
  the record to C (count 4). C's retry gets 6 until B completes blocks 1 to
  255, and is then admitted. Release 1.0 admits C's retry after D's
  completion and refuses A's.

Handover in fixed set order (``protocol_three_zones_fixed_order``)
  In the model, with a limit of two pages, A and C append one block each,
  and B's append of one block is refused and recorded. A completes its block
  and appends one more, which needs a new page, and is refused for B's
  record. C does the same. B is reset, and the record passes to A, the first
  waiting zone from place 0, instead of C, the first after B. B appends one
  block and is refused for A's record. A's retry is admitted and the record
  passes to B, so C is refused for a third record.

  At full size, D appends 256 blocks, completes block 0 and appends one more
  block (count 2), and A and C append one block each (count 4). B's append
  of one block gets 6. A completes block 0 and appends one block, which gets
  6, and C does the same (count 2). B is reset (ok), which must hand the
  record to C. B's append of one block gets 6, and A's retry must get 6.
  C's retry is admitted and hands the record to A (count 3). B's retry gets
  6, A's retry is admitted and hands the record to B (count 4), and B's retry
  gets 6 until a page frees. In fixed order the reset of B records A, whose
  retry is then admitted.

Record kept after status 1 (``protocol_no_overcap_release``)
  In the model, with a limit of two pages and zones of eight blocks, B takes
  both pages of the set and A's append of one block is refused and recorded.
  B completes all seven of its blocks, so the set holds no page, and B's
  append of one block, which needs a new page, is refused for A's record and
  B waits. A is reset, which hands the record to B. B appends two blocks at
  block 7 of its eight and is answered over capacity (status 1). With the
  step taken out B keeps the record, and A's append of one block is refused
  for it although the set holds no page and B may never send a command that
  can be admitted. Under release 1.1 the status 1 answer clears B's record,
  since no zone waits, and A's append is admitted.

  At full size, in set 50 of every slice of the bench's ``bystander`` run
  (zones of 300 blocks there): W2 is recorded, appends 64 blocks and gets
  status 1, W1 completes its blocks up to 257 and its append of one block,
  which needs a new page, must be admitted. Before that, the same set checks
  that status 1 of a recorded W2 hands the record to a waiting W3 and that
  status 1 or 3 of a waiting zone clears its flag, so that the next handover
  passes it by.

Page pinned with nothing in flight (``protocol_pin_when_idle``)
  In the model, zone A persists its only block, so ``dp == wp == 1``. Zone B
  has page 0 in flight, takes page 1 and completes block 4. B's page-0 line
  is pinned, and A's line is pinned too under the faulty rule, so the
  completion finds no way.

  At full size, the lookups run loads set 30 of slice 4 (``idle_zone_line``
  in the bench). A appends and completes one block. B appends 256 blocks, C
  and D 64 each, and each completes block 0, so their lines are pinned. With
  ``fbe_flush_ready`` high, B appends one more block and completes block 256.
  That completion must evict A's line, A's page must appear on ``fbe_flush``,
  ``CPL_DROPPED`` must not move, and once the acknowledgement is back a lookup
  of A's block 0 must miss. With the faulty pin rule written into a copy of
  the map cache (a line also pinned when its page holds ``dp``), this phase
  fails with no flush seen. The same copy also fails the lookups run earlier,
  on a fill whose victim changed, and the R3 sequence of the back-pressure run.

Issue at odd spacing (``pipeline_odd_spacing``)
  In the model, two appends to one zone issue in cycles 0 and 3. The second
  reads the zone word on the edge on which the first writes it, gets the old
  word and is given the same offset. A finish followed by an append three
  cycles later lets the append into a full zone in the same way.

  With the stage checks off (``pipeline_odd_spacing_lba``) the trace runs
  on, and the second append is given offset 0 again.

  At full size, two appends to one zone reach the slice three cycles apart
  and must get offsets 0 and n. A finish and then an append to one zone at the
  same spacing must give the append status 2. An assertion in the slice
  checks that operations issue only on even cycles.

Credits checked at capture (``pipeline_credits_at_capture``)
  In the model, with one way, zones A and B take turns appending one block
  and completing it, and each completion evicts the other zone's dirty line
  while no acknowledgement comes back. With three pages queued, A's
  completion of block 2 issues on the one free entry and evicts B's line in
  its S2. The flush engine issues two cycles later, on the edge of that
  capture, still sees one free entry, and takes A's new line, which is dirty
  and unpinned because A has nothing in flight. Both operations took the last
  entry, and the fifth page is lost.

  At full size, ``fbe_flush_ready`` is held low while completions in one set
  evict dirty lines until three pages are queued. Then comes a completion
  that both evicts a dirty line and finishes its own page, and two cycles
  later a flush-engine operation (``FLUSH_HIGH`` at 0). The completion must
  wait for credits. When ``fbe_flush_ready`` rises, every evicted and finished
  page must appear on ``fbe_flush`` in order, and no lookup may answer miss
  for a page before the port took it.

One credit for a completion (``pipeline_one_completion_credit``)
  In the model, zone A appends blocks 0 to 2 and completes them, so its line
  is dirty and, with nothing in flight, unpinned. Zone B appends and
  completes block 0, which evicts A's line. A appends block 3 and completes it. That completion misses, evicts
  B's dirty line and finishes A's page, two pages on one credit. At full
  size, the back-pressure run's R3 sequence below has a completion that
  evicts and finishes its page in one operation with the flush port stopped.

Page credit returned in S1 (``pipeline_page_credit_in_s1``)
  In the model, a zone appends blocks 0 to 3 and completes them in order, one
  every two cycles. The completion of block 3 is at ``dp`` and finishes the
  page, but its page credit was returned in S1, so it captures a page it
  holds no credit for.

  At full size, the back-pressure run's R3 sequence shows it. With the flush
  port stopped, A's last block misses, evicts C and finishes its page in one
  operation, so it keeps both of its credits. D's finishing completion then
  finds one credit and must wait, and the bench checks that completions
  stall and that all five pages reach ``fbe_flush`` once the port opens. With
  the credit of a finishing completion returned in S1 in every case, written
  into a copy of the map cache, D's completion issues at once and the run
  fails on "completions never waited for flush credits". The lookups run
  fails on that copy too. With a queue of four entries and two free credits
  needed by every completion, the fault shows only as a count that stays one
  too high, so the test that catches it is one that fills the queue
  afterwards.

Flush engine beside a waiting completion (``pipeline_engine_takes_credit``)
  In the model, zones A and B take turns appending one block and completing
  it, and each completion evicts the other zone's dirty line, so pages queue
  while no acknowledgement comes back. A flush-engine operation takes one of
  the two credits left, and the back end then offers a completion. With one
  credit free the completion cannot issue, and the engine issues again on
  that credit. At full size, the bench's ``flush_credits`` run streams
  back-to-back completions to one zone while the engine writes back dirty
  lines of the same slice. With the engine of release 1.2 the slice took 311
  commands and completions in 1000 cycles, and 56 with ``FLUSH_LOW`` at 0.

Starvation in the pipeline (``pipeline_no_refused_record``)
  In the model, with a limit of one page, zone A appends one block and zone
  B's append is refused and recorded. A's block completes, A appends again
  and is admitted, and B's retry two cycles later is refused. With the record
  the bypassed flags refuse A's append. At full size, case
  ``reservation_starve`` checks that the other zones are refused new pages
  once they drain while the record stands.

Waiting flags without the bypass (``pipeline_waiting_no_bypass``)
  In the model, with a limit of one page, B's append of one block issues in
  cycle 0 and is admitted, and A's append in cycle 2 is refused and recorded.
  B's completion of block 0 issues in cycle 4, so B has nothing in flight. B
  appends one block in cycle 6 and is refused for A's record, which sets B's
  flag in that operation's S3. A's retry issues in cycle 8, and its S1 falls
  on the edge of that write. It takes the record and the count from the S3
  registers but the waiting flags as read at issue, without B's, so the stage
  check fails. Left to run, A would be admitted and the record would clear
  instead of passing to B.

  At full size, B appends one block, C appends 256 blocks, completes block 0
  and appends one more block, and D appends one block (count 4). A's append
  of one block gets 6. B completes block 0 (count 3). B's append of one block
  and A's retry then go to the slice back to back, with no completion,
  lookup or fill for that slice in between, so that they issue two cycles
  apart. B gets 6 and A is admitted, which hands the record to B (count 4).
  D completes block 0 (count 3). D's append of one block must get 6, and B's
  retry must be admitted, which hands the record to D. With the waiting flags
  left out of the bypass the record clears at A's admission, D is admitted
  and B gets 6.
