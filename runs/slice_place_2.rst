Slice placement 2: resized core, placement alone
================================================

The same netlist in the resized core of 132.52 x 105.30 um (die 134.68 x
107.46 um). The cells and taps fill 55.2% of the 5,872 um2 of rows. Timing is
taken as placed, with no setup repair, at the slow corner with ideal clocks.

WNS is -32.4 ps and TNS -201.7 ps. The worst paths are logic, not wire: the
floorplan keeps them within 62 um, and the logic alone takes 400 to 610 ps of
the 870 ps period::

    register                       from                         slack  gates  logic  wire  distance
    u_zone_state.z3_reservation    u_window.gap_lower           -32.4  17     500    189   24 um
    u_flush_queue.credits_free     u_flush_queue.credits_free   -25.0  17     612    155    1 um
    u_map_cache.m3_pin             u_window.gap_lower           -24.1  14     448    194   72 um
    u_map_cache.u_data_ram0 ce_in  u_zone_state.u_zone_rf0      -17.6  14     397    120   62 um
    u_egress.lres_data             u_map_cache.u_data_ram0       -0.1  17     446     67  103 um

Each of these runs through a whole stage of the slice pipeline in one cycle:

- The contiguity scan over the 256-bit gap register (``zmc_slice_first_one``)
  gives the new durable pointer, whose page count sets the reservation and
  whose page range sets the pin flags, all into the S3 registers.
- The flush credit counter adds and subtracts four terms, and the issue
  arbiter that chooses the next operation reads the counter it updates.
- The zone word from the register file decides the data macros' read enable
  in the same cycle.

We tried another arrangement of the register files, two placement densities
and two more seeds. None did better:

=====================================================  ===========  ===========
change                                                 WNS (ps)     TNS (ps)
=====================================================  ===========  ===========
as above: register files back to back, density 0.70   -32.4        -201.7
register files in one column, both facing east         -47.4        -313.6
placement density 0.60                                 -72.4        -1,739.5
placement density 0.80                                 -95.4        -1,320.5
random seed 2                                          -30.6        -321.2
random seed 3                                          -81.9        -444.4
=====================================================  ===========  ===========

The seeds show that placement alone is not a stable measure. In the seed 3
run the credit counter's path spent 163 ps in one full adder, driven by a
``NOR2xp33`` through 3.8 fF, which any setup repair resizes. The next run adds
setup repair to the placement stage.

Global routing, hold and the shift mode were not looked at in this run.
