Scan shift 1: every chain of both final netlists
================================================

``make scan-slice`` and ``make scan-top`` shift a random pattern through every
chain of a level's final netlist at once, with ``scan_en`` high and both clocks
at 10 ns, and then leave scan as the interface asks: ``scan_en`` low, both
resets together, the first AXI read and the first append. The netlists run in
four states from unknown values, with the kit's behavioural cell models in
place and the project's macro models. The kit ships those models in regular Vt
only, so the script writes a wrapper for each low and super-low Vt cell that
the netlists use, in the build folder. The top runs its own netlist with the
slice's netlist for all eight slices.

The expected length of each chain comes from the flow's chain reports, not
from the netlist. A slice chain is its strip of flops. A top core chain is its
spine flops followed by chain ``i mod 8`` of four slices, and the script
refuses a report whose chain enters any other slice pin. Before simulating,
it counts the scan flops of each netlist against the flops that the reports
list. Every flop inverts through QN, so a chain returns the pattern inverted
exactly when its length is odd. The bench compares 256 bits of every chain
after it has filled. Each chain gets its own pattern, so two chains of equal
length that cross still fail.

Inputs were ``build/zmc_slice/6_final.v`` (routed, 24,840 cells) and
``build/zmc_top/6_final.v`` from the top's routing in progress (49,555 cells,
chain report from its placement), on commit e76d99e with the working tree's
top flow changes.

Results
-------

::

    zmc_top: 11248 scan flops, as many as its chain report lists
    zmc_slice: 4590 scan flops, as many as its chain report lists
    zmc_top: 17 chains of 129 to 2991 flops
    ready 263 core cycles after the resets
    first AXI read after scan: ID 5a4d4301, rresp 0
    first append after scan: tag 0011, status 0, LBA 0000240000
    SCAN PASS: 17 chains, first access after scan

=========  =====================================  ===============  ========
Level      Chains                                 Flops            Inverted
=========  =====================================  ===============  ========
zmc_slice  0, 4                                   573              yes
zmc_slice  1 to 3, 5 to 7                         574              no
zmc_top    0                                      694 + 4 x 573    no
zmc_top    4, 8, 12                               695 + 4 x 573    yes
zmc_top    1 to 3, 5 to 7, 9 to 11, 13 to 15      695 + 4 x 574    yes
zmc_top    16 (clk_axil)                          129              yes
=========  =====================================  ===============  ========

Both levels passed, the slice in about a second and the top in about three.
After scan the slice's ``cmd_ready`` rose 258 core cycles after its reset, and
the top's readies 263 cycles after both resets.

Choice of simulator
-------------------

We first built the bench in Verilator with the kit's models. Every chain
failed with about half its bits wrong. The kit's scan flop is a table
primitive, and on a clock tree without delays Verilator let a flop on a later
leaf take its neighbour's new value. Following slice chain 0 flop by flop gave
6,186 wrong captures in 40 cycles, and with the four SDFH models replaced by
edge-triggered ones in a scratch copy the same run had none. The check
therefore runs in the project's simulator, which takes the kit's models as
they are (its command line stands in the tools' make include). The whole
slice run in Icarus 13 gave the same result, in 47 s against about a second.

Bad inputs
----------

Each bad input is a copy of a final netlist in ``build/checks/bad``, changed
by one connection.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Bad input
     - Result
     - Lines from the run
   * - Slice chain 3, scan input of flop 300 tied low
     - FAIL
     - ``chain 3: 574 flops expected, 116 of 256 bits wrong (0 unknown), first after edge 575``
   * - Slice chain 3, flop 301 takes flop 299's output, so flop 300 drops out
     - FAIL
     - ``chain 3: the pattern comes out after 573 cycles, inverted``
   * - Top, ``scan_in[5]`` and ``scan_in[6]`` of slice 2 swapped
     - FAIL
     - ``chain 5: 2991 flops expected, 111 of 256 bits wrong``, and the same for chain 6
   * - Top, drivers of ``axil_rdata[0]`` and ``axil_rdata[1]`` swapped
     - FAIL
     - ``first AXI read after scan: ID 5a4d4302``
   * - Slice chain report missing
     - FAIL
     - ``FAIL missing build/checks/bad/none.txt``

Not checked
-----------

Capture mode is not simulated and no test patterns are generated. Shift
timing is sign-off's shift mode, not this check's. The run starts from one
unknown state and one seed only. The top's netlist was taken while its
routing was still being changed, so ``make scan-top`` must be run again on the
top's final netlist.
