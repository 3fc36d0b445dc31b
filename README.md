# Athwart-ZMC: zone map cache of an SSD controller

The zone map cache (ZMC) hands out zone-append addresses, tracks which blocks
of each zone the flash has programmed, and caches each zone's extent map. It
takes commands from the host front end, program completions and map-page
fills from the flash back end, and lookups from the read path, and returns
append addresses, lookup results and dirty map pages to flush. It is built in
ASAP7 at 1.15 GHz (870 ps) as two levels: `zmc_slice`, a hardened partition
with 256 zones and ten SRAM macros, placed eight times, and `zmc_top`, the
spine with the distributor, the mergers and the AXI4-Lite register block.

![Routed top level: eight slices around the spine](doc/figures/zmc_top_final.png)

## Status

Figures below come from clean run 4 (runs/signoff_clean_4.rst): one
`make -j 3 -k signoff SIGNOFF_CORES=6` of commit a183017 in a fresh clone
with an empty build folder and the machine to itself. It rebuilt both levels
to GDS, took them through the kit-update ECO and release 1.1's functional
ECO, and ran the sign-off of all six configurations and every script of the
project, in 4 h 31 min. All six configurations gave SIGNOFF PASS inside the
one make and every script passed (make exit 0). Every sign-off excerpt
equals the one committed under `runs/`, and the figures equal those of clean
run 3 (runs/signoff_clean_3.rst, of 699ef01), on which the release 1.1 runs
rest. The top's picture is of the routed
top of 1dce22a, which these runs rebuilt unchanged.

The release 1.2 column comes from clean run 5 (runs/signoff_clean_5.rst):
one `make -j 3 -k signoff-1.2 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record` of
commit af7206b in a fresh clone with an empty build folder. It rebuilt both
levels, the kit-update ECO, release 1.1 and release 1.2's area recovery, and
ran the sign-off of the two 1.2 configurations and every script of the
project on the 1.2 layouts, in 2 h 37 min (make exit 0).

The release 1.3 column comes from clean run 7 (runs/signoff_clean_7.rst):
one `make -j 3 -k signoff-1.3 handoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`
of commit 5f6c572 in a fresh clone with an empty build folder, from 13:56 to
15:24 UTC on 2026-12-25 (1 h 28 min, make exit 0). It rebuilt both levels
and every ECO up to release 1.3's new layout, ran the sign-off of the two
1.3 configurations and every script of the project on the 1.3 layouts, and
issued every hand-off set again.

| level | 1.0 pre-update | 1.0 ECO, updated kit | 1.1 ECO, fair reservations | 1.2 ECO, area recovery | 1.3 ECO, full zone and flush slots |
|---|---|---|---|---|---|
| `zmc_slice` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| `zmc_top` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Every script of the project passes on all five sets of layouts: flat timing
in both modes, floorplan and route checks, SLVT share, idle power, drop sum,
four-state and gate-level reset runs (with the `bystander` phase on 1.1 to
1.3), scan shift through all 25 chains, the kit-update check and the
banned-cell count. The exceptions are the slice's utilization on 1.2
(62.71%) and 1.3 (62.63%) against 62%, which the floorplan check reports as
misses and the utilization rule passes within the figures that their rows
of `signoff/pending` give.

![Release 1.1 slice: the ECO's new gates (green) and new flops (yellow)](doc/figures/zmc_slice_eco2.png)

![Release 1.2 slice: cells that took a smaller drive or higher Vt (green) and the new hold cells and buffers (yellow)](doc/figures/zmc_slice_eco3.png)

![Release 1.3 slice: cells that took another master (green) and the patch's gates, skew buffers and repair cells (yellow) over release 1.2's layout; make figures-eco5 on the routed slice of 5f6c572](doc/figures/zmc_slice_eco5.png)

**Release 1.0.** `signoff run --release` then passed on all four
configurations, on the clean run's build with `runs/signoff.csv` as that
run wrote it: SIGNOFF PASS zmc_slice (29 passed), zmc_slice_eco (30),
zmc_top (30) and zmc_top_eco (31), nothing open, every recorded figure
within 2% (runs/release_1.rst). Release 1.0 is the commit that records
these runs; it rests on clean run 2 of 20f7640, and no file that the runs
read differs from 20f7640 except `runs/signoff.csv`.

Release 1.0's own commit needs the fix of the ECO's flow copy to build
cleanly under `make -j` (a grouped target since 3556b60): without it two
copies of the patch step collided and the ECO was left out
(runs/release_1_0_clean_build.rst). Release 1.1 carries the fix, and clean
run 3 built release 1.0's four configurations with it.

The DRC fault of the first clean run (M4.S.2 inside every slice) is
closed: it came from the slice's power grid, whose via onto a macro's
supply bar stood 37 nm from signal wires ending on the macro's pins. The
grid step now keeps supply vias 0.15 um from a macro's pin stubs, and the
floorplan check holds every macro to it.

`.ci/run` in a fresh clone of 2fbb32d with an empty HOME passed all 25
steps of `make ci` (15:01 to 15:23 UTC on 2026-12-25, beside the end of
clean run 7); the commits after it change only documents and records. The RTL is frozen
(runs/rtl_freeze.rst); releases change it only through patches of a copy.
What is open is listed under "Open items" below; `signoff/pending` holds two
rows of the project's own, `slice_utilization_1_2` and
`slice_utilization_1_3`, and no row of a sign-off check.

**Release 1.1.** Release 1.1 fixes review row S3 (fair page reservations
between the zones of a set) as a functional ECO on release 1.0's ECO
databases, patched in `eco/fair_reservation.patch` and built by `make eco2`
(runs/eco_2.rst). Its configurations `signoff/zmc_slice_eco2.toml` and
`signoff/zmc_top_eco2.toml` give SIGNOFF PASS in clean runs 3 and 4: the slice
with 29 passed (setup +14.3 ps, hold +9.0 ps, drop 0.872%), the top
with 30 passed (setup +24.2 ps, hold +13.3 ps, drop 1.703%; drop sum 2.575%). The ECO added 272 flops and 833 gates to the slice
(1,141 cells added, 14 removed, 141 resized, 56 moved, 7,550 nets rerouted
by the sign-off's frozen check) and 10 cells to the top (26 nets). The new
bench phase `test=bystander` fails on the 1.0 RTL and passes on the patched
RTL and on both 1.1 netlists from random and all-ones starts.
`signoff run --release` then passed on all six configurations, with
`runs/signoff.csv` as committed: SIGNOFF PASS zmc_slice (29 passed),
zmc_slice_eco (30), zmc_slice_eco2 (30), zmc_top (30), zmc_top_eco (31) and
zmc_top_eco2 (31), nothing open, every recorded figure within 2%
(runs/release_1_1.rst). Release 1.1 is the commit that records these runs.
It rests on clean run 3 of 699ef01: four release runs read that run's build,
and the two 1.0 tops' ran on a rebuild in a fresh clone of a3a172e, whose
sign-off inputs equal 699ef01's, after a first attempt on that rebuild
failed for want of the slices' sign-off reports (recorded there, and now
caught by the release target before it builds anything). Review row S3 is
closed by this release.

**Release 1.2.** Release 1.2 recovers area in the slice after release 1.1's
ECO, on its routed database and with outline, pins, macros and function
unchanged (runs/area_recovery_1.rst, built by `make eco3`). A table of the
slice's area by class showed that the flops hold 45% of it and that nearly
every gate was already at its smallest drive within the flow's cells. The ECO
takes out the hold cells, lets repair give smaller drives, fractional drives
of logic gates included, to cells with slack to spare while the paths within
20 ps of the clock keep their cells, and repairs hold again: the slice went
from 64.5% to 62.7% of its rows. Taking out buffers of repair by their slack
was tried too and made the slice larger, since most of them are fanout trees.
The slice still misses the 62% of a fresh floorplan by 44 um2 of cells; this
is listed in `signoff/pending` as `slice_utilization_1_2` and under Open
items. `signoff/zmc_slice_eco3.toml` and `signoff/zmc_top_eco3.toml` give
SIGNOFF PASS in clean run 5: the slice with 29 passed (setup +15.2 ps, hold
+7.9 ps, drop 0.872%; 711 cells added, 980 removed, 3,916 resized, 174 moved
and 10,895 nets rerouted against release 1.1), the top with 30 passed
(setup +24.2 ps, hold +13.3 ps, drop 1.700%; drop sum 2.572%; 6 cells added, 2 resized and 22 nets rerouted). Equivalence of the new slice netlist with release 1.1's
netlist is the sign-off's `equiv`, and the equivalence checker also proves it
equal to the patched RTL. `signoff run --release` then passed on both, on
the clean run's build with `runs/signoff.csv` as that run wrote it: SIGNOFF
PASS zmc_slice_eco3 (30 passed) and zmc_top_eco3 (31 passed), nothing
open, every recorded figure within 2% (runs/release_1_2.rst). Release 1.2 is
the commit that records these runs, and rests on clean run 5 of af7206b.
Releases 1.0 and 1.1 stay buildable and signed off as they were.

**Release 1.3.** Release 1.3 mends two faults of release 1.2's RTL (design
review rows F1 and F2): a zone that becomes full, or whose command is answered
with status 2, now lets go of its set's refused-zone record and its waiting
flag, and the flush engine no longer takes the flush credit that a waiting
completion needs. Both mends and their bench runs `test=full_zone` and
`test=flush_credits` are in `eco/full_zone_flush_slots.patch`, applied after
release 1.1's patch; both runs fail on the 1.2 RTL (`make bench-new-on-1.1`)
and pass on 1.3, and the reference and protocol models carry the new rules
with runs that fail on the old ones. The layout is a functional ECO on release
1.2's routed databases (`make eco5`, runs/release_1_3_layout.rst) that
changes the logic only where the mends enter it: `eco/rectify_patch.py`
finds the nets of the layout at which the new function enters and proves
every register input that its patch reaches with Z3. One AND gate mends the
flush engine's request for 165 register inputs, and the two hand-over
registers of the zone state take their whole new cones: 90 gates, no new
flop. After it, 26 registers inside the slice that lie on no port path are
clocked 33 to 63 ps later (useful skew, 27 clock buffers), and 1,020 cells
with slack to spare take smaller drives. The slice is at 62.63% of its rows
(release 1.2: 62.71%) and is proved equal to the 1.3 RTL. The first 1.3
layout, which copied the whole new cones of 167 registers and reached
63.5% (`make eco4`, runs/release_1_3_eco.rst), is replaced; `eco/eco4.mk`,
`signoff/zmc_*_eco4.toml` and `designs/zmc_*_eco4.json` stay in the tree,
out of the build and CI, and run at commit b065685.
`signoff/zmc_slice_eco5.toml` gives SIGNOFF PASS with 29 passed (setup +14.1
ps, hold +8.4 ps, drop 0.872%; 144 cells added, 8 removed, 1,178 resized,
377 moved and 5,663 nets rerouted against release 1.2),
`signoff/zmc_top_eco5.toml` gives SIGNOFF PASS with 30 passed (setup +24.2 ps,
hold +13.3 ps, drop 1.702%; drop sum 2.574%; 1 cell added and 7 nets
rerouted, the top's repair for the slice's new views). `signoff run --release`
then passed on both, on the clean run's build with `runs/signoff.csv` as that
run wrote it: SIGNOFF PASS zmc_slice_eco5 (30 passed) and zmc_top_eco5 (31
passed), nothing open, every recorded figure within 2% (runs/release_1_3.rst).
Release 1.3 is the commit that records these runs, and rests on clean run 7 of
5f6c572. Release 1.3 also writes the top's timing views without the input
driver (they came out byte for byte the same, see doc/integration.rst,
Clocks), gives the routed top the same slack check as the slice in CI (`make
top-route-check`), and has CI run the 1.3 RTL's model tests, bench and the
sign-off command's source checks on both 1.3 configurations. `make signoff`
now holds all ten configurations.

## Targets and results

Setup and hold are the sign-off's `slack` figures (every mode, SS and FF,
5% OCV, uncertainty 26 and 8 ps). The own checks are in `checks/`,
`flow/checks/` and `eco/`; runs are recorded in `runs/` (`runs/runs.csv`,
one record a run).

| target | limit | 1.0 pre-update | 1.0 ECO, updated kit | 1.1 ECO, fair reservations | 1.2 ECO, area recovery | 1.3 ECO, full zone and flush slots |
|---|---|---|---|---|---|---|
| setup slack, slice | >= 0 at 870 ps | +33.8 ps | +30.8 ps | +14.3 ps | +15.2 ps | +14.1 ps |
| hold slack, slice | >= 0 | +6.9 ps | +7.7 ps | +9.0 ps | +7.9 ps | +8.4 ps |
| setup slack, top | >= 0 at 870 ps | +29.8 ps | +24.2 ps | +24.2 ps | +24.2 ps | +24.2 ps |
| hold slack, top | >= 0 | +9.7 ps | +13.3 ps | +13.3 ps | +13.3 ps | +13.3 ps |
| flat timing across the hierarchy, func | >= 0 | setup +26.0 ps, hold +6.9 ps | setup +18.5 ps, hold +8.2 ps | setup +4.1 ps, hold +9.0 ps | setup +6.1 ps, hold +8.1 ps | setup +9.7 ps, hold +8.9 ps |
| flat timing across the hierarchy, shift | >= 0 | setup +638.0 ps, hold +12.0 ps | setup +627.6 ps, hold +14.5 ps | setup +627.6 ps, hold +14.5 ps | setup +627.6 ps, hold +14.5 ps | setup +627.6 ps, hold +14.5 ps |
| operations accepted per slice per 1000 cycles | >= 500 | 500 | 500 | 500 | 500 | 500, and 498 in any 1000-cycle window at the ports with the flush engine running |
| uncontended append latency | <= 9 cycles | 8 | 8 | 8 | 8 | 8 |
| SLVT share of cells | <= 35% | slice 5.3%, top 8.8% | slice 5.2%, top 8.3% | slice 5.4%, top 8.3% | slice 3.9%, top 8.3% | slice 4.2%, top 8.3% |
| idle standard-cell power of the block | <= 15% of full load | 4.13% | 4.07% | 3.85% | 3.84% | 3.83% |
| static IR drop, slice + top | <= 3% (1.0% + 2.0%) | 2.553% (slice 0.872%, top 1.681%) | 2.555% (slice 0.872%, top 1.683%) | 2.575% (slice 0.872%, top 1.703%) | 2.572% (slice 0.872%, top 1.700%) | 2.574% (slice 0.872%, top 1.702%) |
| banned cells of the kit update | none | 207 (27 a slice, 180 top) | 0 | 0 | 0 | 0 |
| slice die area | <= 14,780 um2 | 14,773 um2 (135.432 x 109.08 um) | same | same | same | same |
| top die area and aspect | <= 179,000 um2, 1.99 to 2.01 | 178,993 um2, 2.0 (598.32 x 299.16 um) | same | same | same | same |
| slice utilization (cells and taps over free core) | 62% | 61.5% | 61.5% | 64.5% | 62.71% (over the target, see Open items) | 62.63% (over the target, see Open items) |
| channels between slices | <= 12 um | 10.008 um | same | same | same | same |
| line and branch coverage | >= 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| scan shift through every chain | all | 8 slice and 17 top chains | 8 and 17 | 8 and 17 | 8 and 17 | 8 and 17 |
| placed instances (cells and taps, no fill) | about 320,000 (estimate) | 26,603 a slice, 58,645 top, 271,469 in all | 26,609 a slice, 58,833 top, 271,705 in all | 27,736 a slice, 58,843 top, 280,731 in all | 27,467 a slice, 58,849 top, 278,585 in all | 27,603 a slice, 58,850 top, 279,674 in all |

The placed instances fall short of the planned 320,000 because the estimate
assumed wider datapaths than the RTL has; `WINDOW_BLOCKS` is at its largest
value, and the design is neither padded nor cut.

The four ECOs changed, by the sign-off's frozen check, each against the
databases it started from (the kit update against the pre-update layouts,
release 1.1 against release 1.0's ECO layouts, each later release against
the one before):

| ECO | level | cells added | removed | resized | moved | nets rerouted |
|---|---|---|---|---|---|---|
| 1.0 kit update | `zmc_slice` | 6 | 0 | 30 | 8 | 31 |
| 1.0 kit update | `zmc_top` | 188 | 0 | 207 | 0 | 430 |
| 1.1 fair reservations | `zmc_slice` | 1,141 | 14 | 141 | 56 | 7,550 |
| 1.1 fair reservations | `zmc_top` | 10 | 0 | 0 | 0 | 26 |
| 1.2 area recovery | `zmc_slice` | 711 | 980 | 3,916 | 174 | 10,895 |
| 1.2 area recovery | `zmc_top` | 6 | 0 | 2 | 0 | 22 |
| 1.3 full zone and flush slots | `zmc_slice` | 144 | 8 | 1,178 | 377 | 5,663 |
| 1.3 full zone and flush slots | `zmc_top` | 1 | 0 | 0 | 0 | 7 |

Release 1.2 changed a slice's cell power a little: full-load cell power from
10.46 to 10.37 mW, leakage from 1.312 to 1.308 mW and idle cell power from
0.157 to 0.153 mW (the sign-off's power runs over the workload's windows). The
block's full-load cell power went from 92.42 to 91.75 mW and its idle power
from 3.85% to 3.84% of it.

Release 1.3 changes a slice's full-load cell power from 10.37 to 10.42 mW
and its idle cell power from 0.153 to 0.154 mW, and keeps its leakage at
1.308 mW (SLVT 4.2% of the slice's cells). The block's full-load cell power
is 92.11 mW and its idle power 3.83% of it.

The run records are runs/signoff_clean_7.rst and runs/release_1_3_layout.rst
(release 1.3's clean run, and its layout: patch, proofs, useful skew and
smaller drives), runs/release_1_3.rst (its release runs),
runs/signoff_clean_6.rst and runs/release_1_3_eco.rst (the first 1.3 layout, its faults, patch and ECO),
runs/signoff_clean_5.rst (release 1.2's clean run),
runs/area_recovery_1.rst (its area table, trials and ECO),
runs/signoff_clean_4.rst (the latest clean run of all six 1.0 and 1.1 configurations in one make), runs/signoff_clean_2.rst (the 1.0 clean run; runs/signoff_clean_1.rst was the first, with the DRC fault),
runs/eco_1.rst (the ECO) and runs/top_route_3.rst (the top's layout).

## Open items

- Release 1.0 keeps its erratum: a zone refused because another zone of
  its set holds the refused-zone record is never recorded itself and can be
  refused without bound (design review, row S3; erratum in the
  specification). Release 1.1 fixes it and is released.
- Release 1.2's slice is at 62.7% of its rows, 44 um2 of cells over the
  62% target of a fresh floorplan (`signoff/pending`, `slice_utilization_1_2`).
  Smaller drives, hold repair done again and buffer removal were tried
  (runs/area_recovery_1.rst); what remains sits in the flops (45% of the
  cell area, 272 of them from the 1.1 logic) and in gates at their smallest
  drive. A joint coding of a set's record and waiting flags would save about
  23 um2 and was not tried. Release 1.1's slice stays at 64.5%, held by its
  ECO floorplan check to the 70% placement density.
- Release 1.3's slice is at 62.63% of its rows, 39 um2 of cells over the
  62% target and 5 um2 under release 1.2's slice (`signoff/pending`,
  `slice_utilization_1_3`). The patch (90 gates) and its repair add about
  the area that smaller drives give back; the flops and gates at their
  smallest drive hold the rest (runs/release_1_3_layout.rst).
- The 1.3 slice clocks 26 internal registers 33 to 63 ps later than its tree
  (useful skew); sign-off's clock skew of the slice is 79 ps against 37 ps
  before. Registers on port paths keep their arrival. The skew rests on the
  slack of the paths out of those registers, which the sign-off, the flat
  timing and the repair rounds time; a later ECO near them has to keep it.
- A fill can still take the one flush credit that a waiting completion needs,
  by the same two-against-one rule that the engine had. The rate rule holds
  only with no fill offered, so no rule is broken, but a stream of fills that
  evict dirty lines could hold a completion back for a while; no run checks
  it.
- While completions stream back to back, the flush engine now gets no issue
  slot, so the dirty count falls only through evictions until the stream
  pauses. The interface leaves the engine's timing free, and nothing stalls.
- Counted at the ports, a 1000-cycle window can hold 498 operations at the
  full rate, because the boundary registers let the ports run two transfers
  ahead of the issue slots; the flush-credit run allows those two and the
  interface's Throughput section says so.
- In release 1.3 a full zone always lets go of its record on the admission
  that fills it, so the status 2 term of the release, which the rule names,
  is never the first to act and a mutant of it alone would survive. The
  sign-off's mutant draw did not pick it. Its draw of the tops left mutant 6
  (bit 1 of the zone state's open code forced to 1): state 3 is read as open
  by every reader of the state, so no output can differ and no test can kill
  it. The slices leave control mutants 96, 104 and 106 as in release 1.2.
- The slice flow's stage keys are written through one temporary file name,
  so two make runs started at once in the same checkout can race on them
  and redo stages. One make with `-j` is safe; the release 1.2 work once
  met it with two makes side by side.
- Release 1.1 review row V2: no bench check reaches a recorded zone refused
  at its own window. The issue-order monitor of the bench's bypass case
  reads RTL signals, so the gate-level and sign-off runs check the statuses
  but not that the operations were consecutive.
- The Murphi models have no separate write command, so status 3 is checked
  only by the bench (set 50 of `test=bystander`); status 1 has its model
  run, `protocol_no_overcap_release`.
- The sign-off figures that involve a macro rest on its typical-only
  Liberty and are estimates.
- DRC is sampled: the top's run checks 360 of its 1800 windows of 10 um and
  each slice's 36 of 154. The M4.S.2 fault slipped through the slice's own
  sample once; the floorplan check now covers that configuration at every
  macro, but other rules are judged on the samples alone.
- The top alone idles at about 26% of its own full-load cell power (the
  specification's 15% target is the block's, top and slices together, which
  passes); printed for the record by `make idle-power`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It lints the RTL, runs the reference model's unit tests and
regenerates the directed cases, runs the four-state reset simulation and the
RTL bench with its issue-phase assertion, runs the sign-off command's lock,
design, bench, coverage and mutant checks on both levels of release 1.0 and
of the delivered release 1.3, runs the 1.3 RTL's model tests and bench and
holds its two new runs to failing on the 1.1 RTL, runs the cases of the
slice utilization rule, synthesizes both
levels, takes both through the full flow to detailed routing with their
floorplan and route checks (which fail on an unrouted net, a router
violation or negative slack that `signoff/pending` does not list), proves
the last netlists equal to the RTL, runs the early sign-off on the placed
databases, shifts every scan chain and counts the SLVT share.

| target | what it does |
|---|---|
| `make bench` | every bench run in Verilator, with the FIGURE lines |
| `make model` | the 29 runs of the two Murphi models (outside CI, about 26 minutes) |
| `make synth-slice synth-top` | synthesis of each level |
| `make slice-route top-route` | each level to its routed database |
| `make slice-gds top-gds` | the merged GDS of each level |
| `make eco` | the kit-update ECO of both levels, with views and GDS |
| `make handoff` | database, DEF, GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, for every release |
| `make eco3` | release 1.2's area recovery of the slice and the top timed again, with views and GDS |
| `make area-split area-trials` | the slice's area by class and the recovery trials of runs/area_recovery_1.rst |
| `make bench-1.3 model-1.3 bench-new-on-1.1` | the 1.3 bench and reference model, and the two new runs on the 1.1 RTL, where they must fail |
| `make eco5` | release 1.3's functional ECO of the slice (patch, useful skew, smaller drives) and the top timed again, with views and GDS |
| `make signoff` | the whole sign-off of all ten configurations (1.0 before and after the kit update, 1.1, 1.2 and 1.3, at both levels), and the project's own checks on every set of layouts (`make -j 3` runs the configurations of a level side by side) |
| `make signoff-1.2`, `make signoff-1.3` | everything the release rests on, from a fresh clone, with the sign-off of its two configurations and the project's checks on its layouts |
| `make release` | every configuration again under the release bars, after a `make signoff SIGNOFF_RECORD=--record` |
| `make figures` | the layout pictures in `doc/figures` |

`build/` is a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes, so a fresh checkout rebuilds what it
needs and a kept build folder is reused. The updated kit's views are derived
at build time under `build/kit_update` and never committed.

## Tools

Synthesis, place and route, simulation and equivalence use the installed
tools named in `tools/README.rst`, which also says which tool runs each step;
all their command lines are in `tools/`. The project also needs the installed
`signoff` command, which is its sign-off: a level is signed off only when it
prints SIGNOFF PASS. OpenROAD draws the pictures and times the flat design,
and KLayout merges the GDS. Rumur checks the Murphi models, and Z3 proves
the register inputs of release 1.3's patch (`eco/rectify_patch.py`).

## Documents

`doc/specification.rst` is the specification with its floorplan, clocking
and the kit update, `doc/interface.rst` what is seen at the ports and
registers, `doc/integration.rst` the integration notes and hand-off views,
`doc/design_review.rst` the review table, `doc/verification.rst` the test
plan and `doc/model_checking.rst` the protocol and pipeline models.
