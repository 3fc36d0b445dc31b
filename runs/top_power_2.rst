Top power 2: a denser mesh and a symmetric bump pattern
=======================================================

The first stand-in run (runs/top_power_1.rst) found the top's static drop at
4.16% on VSS and 3.12% on VDD at full load, against the top's 2.0% share.
The worst points were the slices' supply terminals, each slice drawing about
84 mA through the M7 straps that cross it, and the north edge, 41 um above
the last row of VSS bumps.

Two causes were found and changed in flow/top/pdn.tcl:

- The mesh was thin. M7 had a pair of straps every 10.8 um, and M8 and M9
  carried 1.6 um straps every 10 um. M7 now has a pair every 5.4 um, and M8
  and M9 carry 2.0 um straps, the widest the kit allows (PDN-0107 refused
  2.8 um), every 8 um.
- The bump pattern was one-sided. VDD rows started at 25 um and VSS rows at
  50 um, so on a 302.4 um die VSS had five rows and 330 feed points against
  VDD's six rows and 432. Both rails now start 12 um lower (VDD at 13 um, VSS
  at 38 um), with 432 feed points each.

Each step was judged with ``make top-power`` on a routed top in a separate
build folder before it entered the flow.

=====================================  ==========  ==========  ==========
                                       before      mesh        mesh and
                                                               bumps
=====================================  ==========  ==========  ==========
drop on VDD (mV)                       21.85       13.54       16.33
drop on VSS (mV)                       29.12       19.81       15.70
top drop, worst rail                   4.16%       2.83%       2.33%
feed points VDD / VSS                  432 / 330   432 / 330   432 / 432
setup slack, flow, SS (ps)             +31.6       +25.8       +25.8
hold slack, flow, FF (ps)              +9.3        +3.2        +3.2
=====================================  ==========  ==========  ==========

The VDD figure rose with the bump shift because its rows moved away from the
slices' north pins; the two rails now lie within 0.6 mV of each other. The
top still misses its 2.0% share by 0.33 points, and slice and top add to
3.2% against 3%. The remaining drop is at the slices' supply terminals
(u_slice1 at 228.2, 243.7 um). The next step would be denser M7 straps over
the slices alone, where few signals cross.

The same run gives the top's standard-cell power as 8.52 mW at full load and
2.28 mW at idle. With the eight slices (9.40 and 0.14 mW each) the block reads
3.40 of 83.75 mW at idle, 4.1% against 15%.

Not run here: the sign-off's own drop analysis, which cannot run on the top
(signoff/pending), and current density.
