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

The slice is signed off: `signoff run signoff/zmc_slice.toml` gives
SIGNOFF PASS on the resized slice of commit 09e0db4 (RTL frozen at f3c785c,
runs/signoff_zmc_slice.txt). The top is not signed off. Its last whole run,
on the layout of commit ce6940a and the slices' earlier, larger outline, gave
SIGNOFF OPEN with 27 checks passed and only `power` and `ir` open. Those two
stop in the sign-off command itself (a tool fault, see Open items). Since
then the slice was resized to its utilization target and the top rebuilt
around it (commit 0d9424c): it routes clean and its stand-in drop check
gives 1.66% against its 2.0% share, but its whole sign-off has not been run
on that layout.

The kit update after sign-off and its ECO have not been started. The RTL is
frozen (runs/rtl_freeze.rst); open items are listed in `signoff/pending`
and under "Open items" below.

## Targets and results

Sign-off figures are those of the whole runs named in the table; the
project's own checks are in `checks/` and `flow/checks/`. Runs are recorded
in `runs/` (`runs/runs.csv`, one record a run).

| target | limit | measured | source |
|---|---|---|---|
| setup slack, SS with 5% OCV and 26 ps uncertainty | >= 0 at 870 ps | slice +33.8 ps, top +35.1 ps | sign-off `slack`: slice on 09e0db4, top on ce6940a |
| hold slack, FF, 8 ps uncertainty | >= 0 | slice +6.9 ps, top +4.7 ps | sign-off `slack`: slice on 09e0db4, top on ce6940a |
| top timing in the flow, extracted | >= 0 | setup +34.9 ps, hold +10.0 ps | top route on 0d9424c (runs/top_route_3.rst) |
| flat timing across the hierarchy, both modes | >= 0 | func setup +26.0 ps, hold +6.9 ps | `make flat-timing` on 0d9424c (runs/top_route_3.rst) |
| operations accepted per slice per 1000 cycles | >= 500 | 500 | bench workload, sign-off figure |
| uncontended append latency | <= 9 cycles | 8 | bench workload, sign-off figure |
| SLVT share of cells | <= 35% | slice 5.3%, top 8.8% | `make slvt` on 0d9424c |
| idle standard-cell power of the block | <= 15% of full load | 4.1% (3.40 of 83.75 mW) | `make idle-power` on ce6940a, runs/top_power_2.rst |
| static IR drop, slice + top | <= 3% (1.0% + 2.0%) | slice 0.87%, top 1.66%, 2.53% together | sign-off `ir` (slice, 09e0db4), `make top-power` on 0d9424c (top, runs/top_route_3.rst) |
| slice utilisation (cells and taps over free core) | 62% | 61.5% | slice floorplan check on the routed slice of 09e0db4 |
| channels between slices | <= 12 um | 10.008 um | top floorplan check on 0d9424c |
| die | 2:1 | 598.32 x 299.16 um (178,993 um2) | top floorplan check on 0d9424c |
| line and branch coverage | >= 90% | 100% and 100% at both levels | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 and 17, top 29 and 19 | sign-off `mutants` |
| placed instances | about 320,000 | 25,170 a slice (sign-off `placement`, 09e0db4); 58,645 non-fill instances in the top's own layout, taps included (0d9424c) | |

At the first synthesis the slice had 19,917 cells and the top 26,830
(runs/synthesis.rst, runs synth_slice_1 and synth_top_1). `WINDOW_BLOCKS` is
256, its largest value: the slice stays well below the planned 36,000
instances, and 128 would take it further away. Placed at 870 ps with scan
flops and clock gates in, the slice reached WNS +36.1 ps and TNS 0
(slice_place_4 on dcd7703) and the top WNS +75.2 ps and TNS 0 (top_place_3
on dcd7703), against the trial target of -44 ps.

## Open items

- The top's whole sign-off has not been run on the smaller die of
  0d9424c. On that layout the flow's routing is clean, and the stand-in
  checks above were run; the sign-off's own figures for the top are from
  ce6940a.
- The sign-off command's `power` and `ir` checks cannot run on the top
  (tool fault): the command looks for the three SRAM types of the top's
  `power.macro_mw` among the top's own macros, while they sit inside the
  hardened slices, and stops with "fakeram_256x128 must be a macro of the
  layout". The top limits give these figures as the requirements do. Tried
  again with signoff 1.6d on the layout of ce6940a: the same stop. The rows
  stand in `signoff/pending` with reasons starting `tool:`; `make top-power`
  stands in for both.
- The top's spine alone idles at about 27% of its full-load cell power
  (2.31 of 8.60 mW, `make top-power`). The target is the block's, which
  the slices' gated idle brings to 4.1%; the top's own share is printed for
  the record only.
- The placed design has about 260,000 instances against the planned 320,000.
  `WINDOW_BLOCKS` is already at its largest value, and the design is neither
  padded nor cut.
- The kit update (banned fractional-drive cells and SLVT sequentials, higher
  wire capacitance) and its ECO are not started. Synthesis and repair already
  bar the fractional drives; the slice holds SLVT scan flops and clock gates
  that the update bans.
- The sign-off figures that involve a macro rest on its typical-only Liberty
  and are estimates.

On 0d9424c's layout the equivalence proofs, the scan shift through every
chain at both levels and `make top-power` (exit 0) also passed, and `make ci`
in a fresh clone with an empty HOME passed all 19 steps.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It lints the RTL, runs the reference model's unit tests and
regenerates the directed cases, runs the four-state reset simulation, runs
the sign-off command's lock, design, bench, coverage and mutant checks on
both levels, synthesizes both levels, takes both through the full flow to
detailed routing with their floorplan and route checks (which fail on an
unrouted net, a router violation or negative slack that `signoff/pending`
does not list), proves the last netlists equal to the RTL, runs the early
sign-off on the placed databases, shifts every scan chain and counts the
SLVT share.

| target | what it does |
|---|---|
| `make bench` | every bench run in Verilator, with the FIGURE lines |
| `make model` | the two Murphi models (outside CI, about 8 minutes) |
| `make synth-slice synth-top` | synthesis of each level |
| `make slice-route top-route` | each level to its routed database |
| `make slice-gds top-gds` | the merged GDS of each level |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels |
| `make signoff` | the whole sign-off of both levels and the project's own checks |
| `make figures` | the layout pictures in `doc/figures` |

`build/` is a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes, so a fresh checkout rebuilds what it
needs and a kept build folder is reused.

## Tools

Synthesis, place and route, simulation and equivalence use the installed
tools named in `tools/README.rst`, which also says which tool runs each step;
all their command lines are in `tools/`. The project also needs the installed
`signoff` command, which is its sign-off: a level is signed off only when it
prints SIGNOFF PASS. OpenROAD draws the pictures and times the flat design,
and KLayout merges the GDS. Rumur checks the Murphi models.

## Documents

`doc/specification.rst` is the specification with its floorplan and clocking,
`doc/interface.rst` what is seen at the ports and registers,
`doc/integration.rst` the integration notes, `doc/design_review.rst` the
review table, `doc/verification.rst` the test plan and
`doc/model_checking.rst` the protocol and pipeline models.
