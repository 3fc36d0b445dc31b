Top power 1: standard-cell power and static drop of the routed top
===================================================================

The sign-off can't run its power and ir checks on the top. The locked top
limits give ``power.macro_mw`` for the three SRAM macros, which sit inside the
hardened slices, and the sign-off stops because none of them is a macro of the
top's layout. ``make top-power`` stands in for both checks at the top. It
measures the top's own standard cells at full load and at idle, and the static
drop of the top's grid at its bumps, with every slice drawing the full-load
power of its own sign-off run.

The bench's workload run (``test=workload``, 0.87 ns) goes through the RTL in
the project's simulator with every signal dumped to a VCD. The whole run of
39 us gave 450 MB, so the dump was not restricted. ``checks/vcd_window.py``
cuts the load window (2425 to 5907 ns) and the idle window (35578 to
37318 ns) that the run prints as FIGURE lines. The netlist is flat and its
register names carry the synthesis suffix (``u_counters.cmd_ok[0]$_DFF_P_``),
so no read scope makes them match the RTL signals. The script therefore
renames each register bit to its output pin, inverted where the flop has QN
only, and keeps the gated clock of every clock gate, the top's ports and the
slices' pins. All 9,072 registers and clock gates were found in the VCD.

``checks/top_power.tcl`` runs in openroad on 4 threads. It reads the top as
its DEF, since openroad can't read the router's database (schema 0.139 against
0.129), the kit's TT Liberty in all three Vt, the macros' Liberty, the slice's
typical view, the top's SPEF and the functional SDC. Each window is read with
``read_vcd -scope zmc_tb/dut`` and the timer propagates the activity through
the logic. The top's standard-cell power is the report's total less its Macro
group, which holds the slices (their view carries no power). The drop is then
taken at full load on VDD and VSS with ``analyze_power_grid``. The kit's setRC
gives M1 to M7 and the vias, and M8 and M9 get 0.01 as the sign-off takes
them. ``checks/bump_sources.py`` writes the 432 VDD and 330 VSS bump sites of
``signoff/zmc_top_bumps.toml`` as voltage source files (a 1.6 um square at
each site, 0.7 V and 0 V), and the script checks that every site lies on an
M9 strap of its own net. Each slice draws 58.99 mW, the ``power_mw`` of the
slice's full-load sign-off run in ``build/signoff_runs/slice_power_load``,
which includes its macros.

Inputs were ``build/zmc_top/6_final.{def,spef,v}`` as the router wrote them at
04:54 after commit 4d78d1b, the RTL of the working tree at that time, and the
slice's views of 04:29. The run took 7.5 minutes, of which the openroad
session took 7 with a peak of 6.9 GB.

Results
-------

::

    registers and clock gates: 9072 of 9072 found in the VCD (100.0%), 107 of them clock gates
    window load: 2425 to 5907 ns, 1709805 value changes, build/checks/top_power/load.vcd
    window idle: 35578 to 37318 ns, 38000 value changes, build/checks/top_power/idle.vcd
    ok   load annotation        15445 pins from build/checks/top_power/load.vcd, 8973 registers
    FIGURE load_cell_power_mw_zmc_top 8.7497
    FIGURE idle_cell_power_mw_zmc_top 2.4120
    FIGURE idle_power_pct_zmc_top 27.57
    FAIL idle power             27.57% of full load, at most 15.0%
    ok   VDD sources            432 bumps, 0 off the net's M9 straps
    ok   VSS sources            330 bumps, 0 off the net's M9 straps
    FIGURE ir_drop_mv_top_VDD 21.850 (481.0 mW on the grid)
    worst VDD of all: 21.85 mV at u_slice2 (376.5120, 243.7230 um)
    worst VDD of the cells: 5.32 mV at FILLER_767_5523 (299.3760, 208.1700 um)
    FIGURE ir_drop_mv_top_VSS 29.120 (481.0 mW on the grid)
    worst VSS of all: 29.12 mV at u_slice2 (376.5120, 241.4070 um)
    worst VSS of the cells: 16.74 mV at FILLER_1103_7002 (379.2420, 299.1600 um)
    FIGURE ir_drop_pct_top 4.160
    FAIL ir drop                4.160% of 0.70 V, at most 2.0%

.. list-table:: Standard-cell power of the top (mW)
   :header-rows: 1

   * - Group
     - Full load
     - Idle
   * - Sequential
     - 2.335
     - 0.399
   * - Combinational
     - 3.890
     - 0.091
   * - Clock
     - 2.525
     - 1.922
   * - Total
     - 8.750
     - 2.412
   * - of which leakage
     - 0.094
     - 0.103

Both checks fail. At idle four fifths of the top's power is in the clock
network. Of its 8,973 clock pins (flops and the eight slices), 284 still
toggle at idle: the slices' clock pins and the spine's ungated valid and ready
flops and reset synchronizers, behind the core trunk and the tree up to the
clock gates. The specification names exactly these as what switches at idle,
and they cost the same at full load, where the top has little else. Taken
over the whole block, with the slice's sign-off figures (9.404 mW at full load
and 0.139 mW at idle for each slice) and the top's, idle is 3.53 of 83.98 mW,
or 4.2%. The check judges the top alone, as the per-level idle-power target
does, and the specification's ratio is stated for the block's final netlist,
so which of the two the target should judge is still to be decided.

The top's drop is 4.16% on VSS and 3.12% on VDD, against its 2.0% share. With
the slice's 0.87% of its last sign-off run the two levels give 5.03%, above
the 3% of the block. The worst point is the supply terminal of ``u_slice2``,
where the solver joins a slice's pin shapes and feeds its 84 mA. The slices of
the two eastern columns are worst (27.4 to 29.1 mV on VSS), the western ones
22.7 to 24.4 mV. The worst standard-cell rail lies at the north edge above
``u_slice2``, 41 um above the last row of VSS bumps (y = 258 um), at 16.7 mV
(2.4%), so the grid misses its share even away from the slices.

Activity of the clock gates
---------------------------

A first run on the layout of 03:31 left the clock gates to the timer, which
derives a gated clock from the propagated activity of its enable. Taking each
gate's output from the simulation lowered both windows, most of all at full
load.

.. list-table:: Top on the 03:31 layout, then the 04:54 layout
   :header-rows: 1

   * - Run
     - Full load (mW)
     - Idle (mW)
     - Idle share
     - Drop VDD, VSS (mV)
   * - 03:31, gated clocks from the timer
     - 10.061
     - 3.060
     - 30.4%
     - not run
   * - 03:31, gated clocks from the simulation
     - 8.739
     - 2.494
     - 28.5%
     - 21.8, 29.1
   * - 04:54, gated clocks from the simulation
     - 8.750
     - 2.412
     - 27.6%
     - 21.85, 29.12

The drop on the first layout came from the analysis's printed report, which
gives three digits. The check now reads the figure from its metrics.

Bad input
---------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - No VCD
     - ``FAIL cannot read the VCD`` from the window script, and from the
       session ``FAIL inputs: ... none.vcd can't be read``
   * - A VCD cut after 3.7 us
     - ``FAIL the dump ends at 3674.45 ns, before window idle ends at 37318 ns``
   * - A VCD with its initial values only
     - ``FAIL window idle has no value change``
   * - A run log without its FIGURE lines
     - ``FAIL the run log has no FIGURE idle_start_ns and idle_end_ns``
   * - A bump file without ``sources.VSS``
     - ``FAIL ... gives no source on VSS``
   * - One VSS site moved 2.5 um off its strap
     - ``FAIL VSS sources 330 bumps, 1 off the net's M9 straps {(47.500, 42.000)}``
       and the session stopped before the analysis
   * - No result file for the idle and IR sums
     - ``FAIL cannot read ...`` from both scripts

Given the top's failed result, ``ir_sum.py`` fails as well
(``has no passed ir check with a figure``). A copy of that result marked as
passed showed that it takes the top's figure from the check when the sign-off
report's ir check could not run (``slice 0.873, top 4.160``, 5.03%).

Not checked
-----------

The activity comes from the RTL, not from the final netlist. Only the ports,
the register outputs, the gated clocks and the slice pins are annotated,
15,445 of 143,248 pins (10.8%), where the sign-off asks for 95% with the clock
pins. The rest is the timer's estimate, which takes signals as independent.
Glitches are left out, as in the sign-off. Each slice is one node that draws
its whole figure, so the current inside a slice and its own drop are the
slice's check. The slice figure comes from its run on the layout before its
04:29 views, and its full sign-off run of 04:46 gives 59.06 mW, 0.1% more. A
bump is a 1.6 um square rather than a point, current density is not judged,
and only the typical corner was run. The extraction rules' M8 and M9 values
(8.4e-3 and 8.9e-3) were not tried.
