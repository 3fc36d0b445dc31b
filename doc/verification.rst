ZMC verification plan
=====================

The ZMC is verified at its ports against the ZMC interface. A Python
reference model of the zone and map-page rules writes directed cases. A
self-checking testbench at the top level, written from the specification
independently of the RTL, replays those cases and runs random traffic. Its
workload run measures the throughput and latency and gives the activity for
power. Two Murphi models check the protocol and the slice pipeline before the
slice RTL is written. Netlist simulations, coverage and mutant checks and the
flow's own checks complete the plan.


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
generated files, committed together with the model, and are rebuilt from it.
Each Murphi counterexample is turned into a case.


Directed cases
--------------

A case is a pair of files, ``NAME.stim.hex`` and ``NAME.expect.hex``, read
with ``$readmemh``. Each line is one 312-bit word (78 hex digits), and a line
of all zeros ends the file.

.. list-table:: Stimulus line
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [311:304]
     - Kind
   * - [303:288]
     - Idle cycles to wait after the previous line's transfer was accepted,
       or after the previous wait ended
   * - [287:0]
     - Payload

.. list-table:: Stimulus kinds
   :header-rows: 1
   :widths: 10 90

   * - Kind
     - Meaning
   * - 1
     - ``host_cmd`` transfer of payload [127:0]
   * - 2
     - ``fbe_cpl`` transfer of payload [63:0]
   * - 3
     - ``rdp_lkp`` transfer of payload [63:0]
   * - 4
     - ``fbe_fill`` transfer of payload [287:0]
   * - 5
     - AXI write of [31:0] to address [43:32], all strobes set
   * - 6
     - AXI read of address [43:32], whose data is an expected line of kind 4
   * - 7
     - Wait until every expected output so far has been seen
   * - 8
     - Core reset alone, ``rst_core_n`` low for 8 core cycles, then wait for
       ``host_cmd_ready``
   * - 9
     - AXI reset alone, ``rst_axil_n`` low for 8 AXI cycles
   * - 10
     - Both resets for 8 core cycles, then wait for ``host_cmd_ready``

.. list-table:: Expected line
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [311:304]
     - Kind: 1 ``host_resp`` [63:0], 2 ``rdp_res`` [95:0], 3 ``fbe_flush``
       [287:0], 4 AXI read with ``rresp`` in [33:32] and data in [31:0]
   * - [303:288]
     - Zero
   * - [287:0]
     - Payload

Outputs are compared in order within each kind. The bench holds every output
ready high during a replay, and the cases space their requests with idle
counts and waits so that the order of outcomes is fixed by the ordering rules
of the interface. Extents outside a flushed page's mask are not compared.

Every run also has to pass at gate level from random and all-ones starts, and
a zone's generation after the first sweep is then the macro's old word plus
one, which no case can know. Generation fields in case files are therefore
relative to each zone's generation after the case's first reset. The bench
learns a zone's generation before it needs it, bits [3:0] from the first
lookup result of that zone and all 24 bits from its first flushed page, and
adds it to every generation field of that zone in stimuli and expected lines.
A case sends a fill with valid extents only for a zone whose page it has seen
flushed.

The cases cover basic traffic, a completion that finishes its page, every
reason to drop a completion, the window limit, the four zones of one set
contending for page reservations, zone reset and finish, each refusal
status, a lookup of a page waiting for its acknowledgement, fills with a
stale header, with no unpinned way and merging into a line, the generation
wrap after 16 resets, the registers, each reset alone and both together, and
the flush engine. Appends to one zone three cycles apart, and each
counterexample from the models, are added as cases too.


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
     - Sustained random traffic on every port to all slices. Saturation of
       each slice in turn and back-to-back completions to one zone for the
       rate, uncontended appends for the latency, a phase with a fill for
       every miss, an idle phase with the clocks running, and the first
       transfer after it
   * - ``test=completions``
     - Out-of-order, duplicate, late and early completions, ``dp`` moving
       over runs, window laps and their parity, back-to-back completions to
       one zone, a completion that finishes its page, and a page passed by a
       completion in the next one
   * - ``test=refusals``
     - Window full, page reservations and the refused-zone record in one
       set, the starving pattern of three zones against one, and the rates of
       the other slices and of the same slice's completions while a zone is
       refused
   * - ``test=errors``
     - Statuses 1 to 5, every reason to drop a completion, extent conflicts,
       fills with a wrong header and fills finding no unpinned way, SLVERR,
       writes to read-only registers, and the counters after each
   * - ``test=lookups``
     - Every lookup outcome, misses followed by fills, fill merging and the
       full-generation check of extents, retry on a queued page until its
       acknowledgement, LRU and victim order
   * - ``test=resets``
     - Core reset alone and AXI reset alone in mid-traffic, both together,
       each followed by an access in the first cycle its port is ready, a core
       reset with idle dirty slices, readies low through reset and sweep,
       counters cleared or kept, configuration kept
   * - ``test=config``
     - ``ID`` and reset values, byte strobes, unmapped addresses,
       ``ZONE_SHIFT`` and ``ZONE_CAP`` changed under traffic, and flush
       thresholds, including ``FLUSH_HIGH`` lowered on an idle dirty slice
   * - ``test=backpressure``
     - Random ready on all three streaming outputs, ``fbe_flush`` held low
       with the flush queue nearly full while completions evict and finish
       pages, lookups of queued pages, with no page lost and each slice's
       order kept
   * - ``test=cases``
     - Replay of every directed case in ``tests/cases/``
   * - ``test=random``
     - Mixed random traffic on every port from a seed, checked by the
       scoreboard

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
   * - ``FIGURE full_load_start_ns``, ``FIGURE full_load_end_ns``
     - Window of sustained full load, for power
   * - ``FIGURE idle_start_ns``, ``FIGURE idle_end_ns``
     - Window of idle with clocks running, for the idle power ratio


Protocol models
---------------

The zone and map-page rules are model-checked before the slice RTL is
written, with two Murphi models that ``make model`` compiles with rumur and
builds with ``-O2 -mcx16``. Each is kept at the smallest size at which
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
base), and that a recorded zone waits only for pages already in flight.
Liveness properties require that in-flight blocks can always complete and the
flush queue can always drain, which rules out deadlock. The full generation,
the refused-zone record and the flush acknowledgement each have a switch, so
that turning one off shows the counterexample it answers. The model leaves
out the wrap of the full generation, more than one set, the top and all
timing.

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

A short four-state simulation starts the RTL with every flop and memory word
unknown, applies both resets, and runs through the sweep and a few requests
on every port. From the fourth edge after the resets are sampled low, every
valid and ready output must be known.

A scan shift simulation runs the final netlist of each level in shift mode,
with ``scan_en`` high and both clocks at 10 ns. It shifts a pattern through
every chain, 8 in the slice and 17 in the top, and checks that each chain has
the length that the flow stitched and returns the pattern with the expected
inversions. It then applies both resets and checks the first AXI read and the
first append.


Coverage and mutants
--------------------

All runs together must reach 90% of the RTL's lines and branches. The benches
must catch 26 of 30 mutants drawn over all modules and 14 of 20 more in
control logic. A surviving mutant is answered with a better test, and every
coverage exclusion carries its reason.


Flow and layout checks
----------------------

Targets that the sign-off command does not measure are covered by the
project's own scripts. Each is seen to fail once on a bad input before it is
relied on.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Check
   * - Slice utilization 62%
     - Slice utilization check on the routed database, cells and taps over
       the core less macros, halos and gaps, without fill
   * - Floorplan
     - Outline, pin sides, keep-outs, macro orientation and pin-access gaps,
       scan chains and routing layers of the placed design and the flow's
       settings
   * - Timing across the hierarchy
     - Flat setup at SS and flat hold at FF on both levels' final netlists
       and parasitics, and the top's hold-buffer count
   * - Spine wiring
     - Top global-route congestion and the middle cut counted on the placed
       top
   * - Idle power at most 15%
     - Standard-cell power of the final netlist over the idle window against
       the full-load window of the workload run
   * - SLVT at most 35%
     - Share of SLVT cells in each level's final netlist
