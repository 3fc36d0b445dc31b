ZMC verification plan
=====================

The ZMC is verified at its ports against the ZMC interface. A Python
reference model of the zone and map-page rules writes directed cases. A
self-checking testbench at the top level, written from the specification
independently of the RTL, replays those cases and runs random traffic. Its
workload run measures the throughput and latency and gives the activity for
power. Two Murphi models check the protocol and the slice pipeline. Netlist
simulations, coverage and mutant checks and the project's own checks complete
the plan.


Reference model
---------------

The reference model, in Python under ``model/``, applies requests one at a
time in a given order and returns every output the interface defines. It
holds each zone's state, pointers, generation and persisted blocks, each
slice's 64 sets with their lines, pin and dirty flags, LRU order,
reservation counts and refused-zone records, and each slice's flush queue
with its sent and acknowledged pages. It also keeps the counters and the
configuration registers. It has no notion of cycles. The interface leaves
the flush engine's choice of line free, so a case that lets the engine run
must leave it only one line to take at each step.

The model writes the directed case files in ``tests/cases/``. They are
generated files, committed together with the model, and ``make cases`` fails
when the committed files differ from what the model writes.


Directed cases
--------------

A case is a pair of files, ``NAME.stim.hex`` with the stimulus and
``NAME.expect.hex`` with the outputs that the model predicts, read with
``$readmemh``. Each line is one 312-bit word: the kind in [311:304], the idle
count in core cycles in [303:289] (zero on expected lines), a flag in [288]
that marks a line carrying generation fields, and the payload in [287:0]. A
wait line (kind 7) holds in its payload the number of expected lines of each
kind that must have been seen before the replay goes on. The file format, the
stimulus and expected kinds and the handling of generations are given in
``tests/cases/README.rst`` (Directed cases: Line layout, Stimulus kinds,
Expected kinds and Generations).

Outputs are compared in order within each kind. The bench holds every output
ready high during a replay, and the cases space their requests with idle
counts and waits so that the order of outcomes is fixed by the ordering rules
of the interface. Extents outside a flushed page's mask are not compared.

Every run also has to pass from random macro contents, and a zone's
generation after the first sweep is then the macro's old word plus one, which
no case can know. Generation fields in case files are therefore relative to
each zone's generation right after the case's first sweep, which is 0 in the
files. The bench learns a zone's base before it needs it, bits [3:0] from the
first lookup result of that zone and all 24 bits from its first flushed page
with a mask bit set, and adds it to every generation field of that zone in
stimuli and expected lines. A case sends a fill only after a wait line that
counts a flushed page of that zone.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Covers
   * - ``basic``
     - Appends, completions and every lookup status but miss and retry, in a
       zone of every slice
   * - ``page_finish``
     - Completions out of order until ``dp`` passes the page end and the page
       is flushed
   * - ``completion_drops``
     - Every reason to drop a completion
   * - ``window_full``
     - The window limit
   * - ``reservation_starve``
     - The four zones of one set contending for page reservations, and the
       refused-zone record
   * - ``zone_reset``, ``finish``
     - Zone reset and finish
   * - ``bad_opcode``, ``over_capacity``
     - Statuses 5 and 1
   * - ``flush_retry``
     - A lookup of an evicted page waiting for its acknowledgement, then a
       fill
   * - ``fill_stale_header``
     - Write, flush, reset, rewrite and a late fill with a stale header
   * - ``fill_no_way``
     - A fill finding every way pinned
   * - ``fill_merge``
     - A fill merging into a line, with extents held, new and of another
       generation
   * - ``generation_wrap``
     - Sixteen resets of a zone with data and a late fill whose header bits
       match
   * - ``registers``
     - Register map, field widths, read-only and unmapped addresses,
       ``ZONE_SHIFT`` in the answers
   * - ``core_reset``, ``axi_reset``, ``both_resets``
     - Each reset alone and both together, with a command and register reads
       in the first cycle after
   * - ``flush_engine``
     - The engine's thresholds on an idle slice, including ``FLUSH_LOW`` above
       ``FLUSH_HIGH``

The interface leaves the flush engine's choice of line free, so a case never
offers it two lines. Each counterexample from the models is added as a case.


Testbench
---------

The testbench drives the top with a host front end, a flash back end and a
read path that keep the obligations in the interface, and an AXI4-Lite
master. Its back end programs each admitted block, completes blocks out of
order, reports base plus offset for every block of a group, stores flushed
pages by the generation rule, and serves fills. Its read path fetches a page
after a miss and repeats a lookup after a retry.

A scoreboard written from the interface predicts every response, result and
flushed page, and every counter. Where the interface leaves an order free, it
accepts any outcome that order allows. It also checks the three invariants
directly: ``dp`` never passes a block that has not completed, every flushed
extent lies below its zone's ``dp``, and admitted append addresses in a zone
are unique and below the capacity. A watchdog ends any run that stops making
progress. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and all runs
together take under 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=workload``
     - Full load on every port to all slices with a fill for every miss.
       Each slice saturated in turn with no fill offered, and back-to-back
       completions to one zone, for the rate. The same with a fill for every
       miss, for the record. Sixteen uncontended appends in both issue phases
       for the latency. An idle phase with the clocks running, and traffic
       after it
   * - ``test=completions``
     - Completions in order over a whole page, out of order within the
       window and in reverse over the next lap, duplicates below and above
       ``dp``, spurious ones (a zone never written, at ``wp``, beyond
       ``wp``), a conflicting base while the page is pinned, back-to-back
       completions to two zones of one set, a zone reset after everything is
       persisted, the durable pointer after every completion of a lap in
       every slice, and the window's end crossed onto a hole in the next lap
   * - ``test=refusals``
     - Window full, page reservations and the refused-zone record in one set,
       the record cleared by finish and by reset, the starving pattern of
       three zones against one in every slice, capacity checked after a full
       zone, a bad offset and before the window, and the refused-zone record
       in one set of every slice
   * - ``test=errors``
     - Zone full, bad write offset, busy reset, bad opcodes and finish, a
       reset that keeps or advances the generation, each check against a zone
       of every slice, and the counters after them
   * - ``test=lookups``
     - Every lookup outcome, misses followed by fills, a clean and a dirty
       victim, retry on a queued page until its acknowledgement, a fill with
       a stale header, sixteen rounds of one zone and a late fill of the
       first, and, in three sets of every slice, the victim order among clean
       and among dirty lines, a queued page against the same page of another
       zone, fills into victims and a fill with every way pinned
   * - ``test=resets``
     - Core reset with idle dirty slices, core reset alone and AXI reset
       alone in mid-traffic, scan shift followed by both resets, both resets
       in mid-traffic, each followed by an access in the first cycle its port
       is ready, counters cleared or kept and configuration kept or returned
       to its reset values
   * - ``test=config``
     - Reset values, ``FLUSH_HIGH`` lowered on an idle dirty slice and the
       engine stopping at ``FLUSH_LOW``, field widths, byte strobes, both
       channel orders, read-only and unmapped addresses, ``ZONE_SHIFT`` and
       ``ZONE_CAP`` in the answers to commands sent after the write response,
       and the flush engine at ``FLUSH_HIGH`` 1 under traffic
   * - ``test=backpressure``
     - Appends to one zone three cycles apart and at other spacings, pairs of
       transfers taken back to back after an idle spell, ``fbe_flush`` held
       low with the flush queue full while completions evict and finish
       pages, lookups of queued pages, random ready on all three streaming
       outputs, and a zone at its window limit retried while its slice takes
       back-to-back completions
   * - ``test=cases``
     - Replay of every directed case in ``tests/cases/``
   * - ``test=random``
     - Constrained random traffic on every port from a seed, with a random
       configuration, stalls of the three streaming outputs, sets with all
       four zones busy and, in some seeds, a core reset, checked by the
       scoreboard

In a netlist a scan shift leaves every flop at random and writes the macros
at random too. From the start of a shift until both resets end, the
bench therefore holds every output ready low, checks no output and forgets
every zone's generation, which it learns again as after power-up.

Issue phase
~~~~~~~~~~~

A slice issues only on even cycles counted from the end of its sweep (ZMC
specification, Boundary registers and issue), which no port shows directly.
The RTL runs of ``make bench`` and ``make bench-sim`` therefore also watch
the issue strobe of all eight slices (``u_sliceN.u_ingress.iss_valid``). The
check counts core edges from the edge at which a slice's own reset register
takes a high ``rst_core_n`` from the slice port, so the sweep ends 256 edges
later and the next cycle is cycle 0. An issue in reset, during the sweep or
on an odd cycle after it is an error. Checking starts once a reset has
reached the slice, and a scan shift stops it until the next reset. At the end
of a run the check prints the number of issues it saw, and a slice that never
issued fails the run, so the check cannot pass without having run.

The netlists keep no slice internals, and the sign-off's bench may not look
inside the design, so the check is compiled only where the file list defines
``ISSUE_PHASE_CHECK`` (``tb/zmc_bench.f``). It is not part of the sign-off's
bench or netlist runs. ``make bench BENCH_RTL=FOLDER`` runs the bench on a
copy of the RTL. Two faulty copies were tried, with these results over the
twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Runs failing
     - Without the check
     - First error
   * - As written
     - 0
     - 0
     - none. At least 7 issues checked in every slice and run
   * - Issue on every cycle after the sweep (phase term removed)
     - 12
     - 10 (``refusals`` and ``errors`` pass)
     - slice 0 on odd cycle 7, cycle 281
   * - Phase flop on the gated root clock, so it stops while the gate is
       shut
     - 12
     - 0
     - slice 0 on odd cycle 7, cycle 281

The second fault shows why the check is needed. Every port check passes with
it, because the pipeline is empty whenever the root gate is shut, yet the
slice no longer keeps the fixed phase that the specification states.

Figures
~~~~~~~

The workload run prints these lines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Meaning
   * - ``FIGURE slice_ops_per_kcycle``
     - Least rate over slices and over the one-zone completion phase, as
       defined in the interface (Throughput). At least 500
   * - ``FIGURE append_latency_cycles``
     - Longest uncontended append latency, as defined in the interface
       (Append latency). At most 9
   * - ``FIGURE slice_ops_with_fills_per_kcycle``
     - The same rate with a fill returned for every miss, for the record
   * - ``FIGURE load_start_ns``, ``FIGURE load_end_ns``
     - Window of sustained full load, for power
   * - ``FIGURE idle_start_ns``, ``FIGURE idle_end_ns``
     - Window of idle with clocks running, for the idle power ratio


Protocol models
---------------

The zone and map-page rules and the slice pipeline are model-checked with
two Murphi models that ``make model`` compiles with rumur and builds with
``-O2 -mcx16``. Each is kept at the smallest size at which
requests collide, and is cut down if it runs past five minutes. Idle fields
are left undefined so that the state count stays small.

The message model holds one cache set with two zones, two ways and a
reservation limit of two pages. Pages have two extents of two blocks, the
window is four blocks, a zone holds eight blocks, an append takes one or two,
the flush queue holds two pages, and there are four generations with a header
of one bit. The host appends, writes, resets and finishes. The back end
completes appended blocks in any order and takes, stores and acknowledges
flushed pages. The read path looks up blocks and brings fills, and a core
reset can come at any time. A message that the receiving state does not
expect is an error. The invariants check order (``dp`` moves only over
contiguous persisted blocks, the window agrees with the persisted blocks, the
reservation count equals the pages in flight), ownership and data (no
persisted extent is lost between the cache, the flush queue, the way to the
back end and its store, and every cached or stored extent carries its group's
base), and that a recorded zone is admitted within one retry once its set's
earlier pages complete. Liveness properties require that in-flight blocks can
always complete and the flush queue can always drain, which rules out
deadlock. The full generation, the refused-zone record and the flush
acknowledgement each have a switch, so that turning one off shows the
counterexample it answers, and the number of zone lives that a late fill may
wait across is a constant. The model leaves out more than one set, the top
and all timing. The runs and their results are in the ZMC model checking
document.

The pipeline model follows one slice cycle by cycle. It has issue on even
cycles, stages S0 to S3, the zone-state file that returns the old word on a
same-edge read and write, the single-port window, tag and data memories, the
flags, reservation counts and record with the S1 bypass, the credits, and the
flush queue with its acknowledgements, and no stall or bypass that the
specification does not state. A serial copy of the rules is updated at issue,
and every output of the pipeline must equal the serial one. Credits never go
negative and the queue never overflows. It has one set, two zones and two
ways, and leaves out the top's spine and mergers, the two-beat page buses and
configuration writes.

What the models find, and what their writer had to decide, is added to the
specification.


Netlist simulations
-------------------

Every bench run is repeated on the synthesized and the final netlist of the
top, from three random starting states and from all ones. A random start
stands for the state that scan shift leaves.

Resets on the routed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-resets`` runs the bench's reset cases on the routed top with its
eight routed slices, the kit's cell models without delays and the project's
macro models. The runs are ``test=resets``, the directed cases
``core_reset``, ``axi_reset`` and ``both_resets``, and ``test=random`` with
seeds 2 and 3, whose core resets come in mid-traffic. Each run starts twice:

* from random values in every flop (the simulator's random start of the
  cells' state tables) and in every macro word and read register,
* from every flop holding 1 and every macro word and read register all ones.

Every flop in the netlists is a scan flop with only a QN output, and
synthesis keeps each register's polarity, so a register holding 1 shows QN
low and the all-ones run starts the cells' state tables at 0. The clock-gate
latches then start closed and take their enable in the first low phase of
the clock. The file list is made by ``tb/gate_files.py``, together with a
module bound into the bench that writes the macro words at time 0 and counts
the flops before the first edge. A run fails when not every flop holds 1 in
the all-ones start, or when the random start leaves a flop unknown or every
flop at one value. ``scan_en`` and ``scan_in`` are held low throughout
(``+scan_en_low``), so the shift step of ``test=resets`` only changes the
clocks there. The target fails when a netlist is missing or any run fails.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run (core cycles)
     - Random start
     - All ones
   * - ``test=resets`` (51,350)
     - pass, 12.8 s
     - pass, 15.3 s
   * - ``test=cases``, the three reset cases (3,805)
     - pass, 5.8 s
     - pass, 5.8 s
   * - ``test=random``, seed 2, core reset at cycle 6,368 (21,493)
     - pass, 9.1 s
     - pass, 9.2 s
   * - ``test=random``, seed 3, core reset at cycle 15,484 (20,821)
     - pass, 10.2 s
     - pass, 10.1 s

The eight runs took 80 s of wall time one after another, each on four
threads. The netlists hold 45,709 flops and 80 macros. With ``scan_en``
driven by the bench instead, so that the shift step really shifts every
chain before both resets, ``test=resets`` also passed from both starts.

On a copy of the top netlist in which the D pin of slice 5's reset register
is tied high, so that no core reset after power-up reaches that slice, seven
of the eight runs fail. From all ones, lookup results with a tag that no
lookup carried come out from cycle 19 on. From the random start, the first
error came after the first core reset that the slice missed, when an append
to zone 240 got its old write pointer (40) instead of 0. The three reset
cases from the random start still pass, because none of them uses a zone of
slice 5 after a reset.

The four-state and scan shift simulations are among the project's own
checks below.


Coverage and mutants
--------------------

All runs together must reach 90% of the RTL's lines and branches. The benches
must catch 26 of 30 mutants drawn over all modules and 14 of 20 more in
control logic. A surviving mutant is answered with a better test, and every
coverage exclusion carries its reason.


Project checks
--------------

Targets that the sign-off command does not measure are covered by the
project's own checks. ``make signoff`` runs every check below but the
floorplan checks together with the sign-off runs, and CI runs ``four-state``
and the floorplan checks on every landing. Each check is seen to fail once on
a bad input before it is relied on, and a check that cannot run, for a
missing input or tool, a crash or a time-out, fails.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Check
     - Measures
     - Limit
   * - ``scan-slice``, ``scan-top``
     - Shifts a pattern of its own through each chain of the level's final
       netlist, all chains at once (8 in the slice, 17 in the top), from
       unknown values, with ``scan_en`` high and both clocks at 10 ns, against
       the lengths in the flow's chain report. Then brings ``scan_en`` low,
       asserts both resets together, and makes the first AXI read and the
       first append
     - Every chain returns its pattern after exactly its length, inverted
       when the length is odd. As many scan flops as the report lists. The
       read returns ``ID`` with OKAY and the append is ok at offset 0
   * - ``four-state``
     - The top RTL from every flop and macro word unknown, through both
       resets, the sweep, one request on each port and idle cycles
     - Every valid, ready and scan output known from the fourth edge of its
       clock on, the first edge being the one that samples the resets low
   * - ``slvt``
     - Share of SLVT cells in each level's final netlist, without fill,
       decap and tap cells
     - At most 35%
   * - ``idle-power``
     - Standard-cell power of each level's final netlist (macros and slices
       left out) over the workload run's idle window, against its full-load
       window
     - At most 15%
   * - ``ir-sum``
     - Static IR drop of a slice and of the top, each from that level's
       drop analysis, added
     - At most 3% together. Fails when a level has no drop figure
   * - ``flat-timing``
     - The routed top with its eight routed slices read as netlists with
       their own parasitics, in the ``func`` and ``shift`` modes. Setup at the
       slow corner and hold at the fast one over the whole design, and the
       worst paths into the slices' inputs and out of their outputs
     - No negative slack. All eight slices linked and every loaded net
       annotated
   * - ``slice-check``, ``slice-route-check``
     - The slice's floorplan check on its placed and on its routed database.
       Settings, signal layers M1 to M6, the ten macros (nine at 128 blocks)
       fixed inside the core with their pin edges facing at least 3 um of
       core, their sides of the slice, cells kept out of halos and
       pin-access gaps, supply vias beside each macro's pin stubs, port
       edge and position, tap spacing, scan flops and chains
     - Utilization 50% to 62%, no M4 supply via centre within 0.1 um of a
       macro's pin stubs (it fails at u_data_ram1, 0.060 um, on the routed
       slice built before the grid step took such vias out), cells within
       30 um of a tap, ports within
       5 um of the middle of the edge, 8 chains equal within one flop,
       every scan flop on a chain
   * - ``top-check``
     - The top's floorplan check on its placed database. Outline, the eight
       slices in two rows of four with every pin toward the spine, channels,
       port sides, signal layers up to M7 and the supply mesh on M8 and M9,
       scan flops and chains. Each core chain must pass chain ``i mod 8`` of
       its row's four slices in order before any spine flop, stay in its
       clock domain, and not end on a reset synchronizer's first stage
     - Aspect ratio 2 within 0.01, channels at most 12 um, 16 core chains
       and one ``clk_axil`` chain, the core chains' spine segments equal
       within three flops, every scan flop on a chain
   * - ``eco3-floorplan``, ``eco5-floorplan`` (utilization)
     - The routed slice of release 1.2 and of release 1.3 against the
       target of a fresh floorplan, with ``checks/listed_utilization.py``
       reading the release's row of ``signoff/pending``
       (``slice_utilization_1_2``, ``slice_utilization_1_3``), which gives
       the figure the release was accepted at
     - At most 62%, or above it within the row's figure (a listed miss).
       Fails above the row's figure, with a row left once the target is
       met, with no row on a miss, and on a log or row that does not parse
       (eleven cases in ``checks/test_listed_utilization.py``, in CI; it
       fails on the first 1.3 slice's 63.50% against 62.70%)
   * - ``top-route-check``
     - The routed top's summary from its route stage: unrouted nets, router
       and antenna violations, and the worst setup and hold slack of the
       slow and fast corners on the extracted wires
     - None, and no negative slack unless ``signoff/pending`` lists
       ``zmc_top:slack``. Fails on a missing, short or unparsable summary

The spine's middle cut is counted by the top's placement and routing stages
for the record (ZMC specification, Floorplan). The flow stops on any
overflow of the global routes.
