Slice clock tree 1: macro clocks and hold
=========================================

The tree follows the plan. ``clk_core`` feeds the root gate and the five leaf
gates of the boundary registers (command, completion, lookup and the two fill
beats) side by side, so the boundary registers hang above the root gate and
not behind it. The root gate clocks everything else, 4,158 sinks of the
4,602 flops and all ten macros. Clock wires are priced as M5, the tree uses
LVT buffers, and its skew is bounded at 25 ps.

The ten macros' clock pins were taken off before the tree was built and hung
on the register tree after it. The first way of hanging them did not work.

Macro clocks on the nearest leaf net
------------------------------------

Each macro pin first joined the leaf net nearest to it. A macro clock pin
loads 25 fF, about as much as a whole leaf of 20 flops, and three macros
landed on one leaf. That leaf's registers and the three macros came out far
late at the slow corner::

    176.1   network latency u_zone_state.issued_reservation[1]$_DFFE_PP_/CLK
    348.4   network latency u_map_cache.u_data_ram1.u_mem/clk

Each macro now gets a buffer of its own beside its clock pins, driven from
the net that feeds the nearest leaf buffer, so it sits at the same depth as
the leaf buffers. A ``BUFx4`` was too weak for a register file's two pins
(50 fF, 163 ps of slew) and left it 75 ps late. A ``BUFx12`` brings every
macro within a few ps of the registers:

=====================  =====================  =====================
macro clock            latest macro, slow     registers, slow
=====================  =====================  =====================
on a leaf net          348.4 ps               176 to 203 ps
own BUFx4              270.4 ps               176 to 203 ps
own BUFx12             mean +5 to +22 ps      spread 13 ps
=====================  =====================  =====================

Hold
----

Before repair, 459 endpoints at the fast corner had under 10 ps of hold. Of
the 441 that failed, every one was a boundary input register (both fill beats
262, completion 61, command 52, lookup 42, configuration 23, reset 1), at
-22 ps at worst. Their input delay is 0 ps from the mean register arrival,
and the capture clock's late derate, the 8 ps of uncertainty and the hold
time add up to more than the wire from the pin. The other cases were macro
write-data inputs (50 ps of hold in the macros' view) and scan inputs, which
the flow times too by leaving the scan enable free in repair.

Buffers on every port (see the second route run) moved the worst hold before
repair from -58.6 ps to -26.5 ps. Hold repair first padded ends that already
met the margin as well. Once it lifted only the ends under the margin, the
tree stage took 1,034 hold buffers where it had taken 1,185.

Result
------

Latest run, with port buffers:

==============================  ============  ============
                                before repair after repair
==============================  ============  ============
setup WNS (slow)                +27.2 ps      +6.2 ps
hold WNS (fast)                 -26.5 ps      +10.1 ps
hold TNS                        -2,919.1 ps   0.0 ps
hold buffers                                  1,034
clock buffers                   225
==============================  ============  ============

=======================================  ============  ============
clock (mean of early and late)           slow          fast
=======================================  ============  ============
mean register arrival                    201.7 ps      115.7 ps
spread over the registers                11.7 ps       10.3 ps
root gate clock pin                      51.4 ps       28.7 ps
root gate enable, setup slack            +76.7 ps
leaf gate enables, setup slack           +105.4 to +190.1 ps
=======================================  ============  ============

The hold buffers took setup slack from +27.2 ps to +6.2 ps. The route stage
repairs setup again on the global routes.

Not run here: timing of the shift mode as a mode of its own (the sign-off
run covers it) and any check of the tree after routing, which the route run
records.
