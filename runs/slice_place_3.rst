Slice placement 3: setup repair after placement
===============================================

The placement stage now repairs setup after detailed placement and legalizes
again. The report as placed is still written first, so the logic depth stays
visible.

==================  ===============  ================
                    as placed        after repair
==================  ===============  ================
WNS                 -32.4 ps         +44.6 ps
TNS                 -201.7 ps        0.0 ps
hold, ideal clocks  -9.5 ps          -9.5 ps
cells and taps      3,241 um2        3,274 um2
utilization         55.2%            55.8%
==================  ===============  ================

The repair cost 33 um2. With seeds 2 and 3 it ended at +39.2 ps and
+52.6 ps, so the result no longer hangs on the draw. The tightest paths after
repair are the completion's window check deciding the tag write (the window
macros' read data to the tag macros' address and enable pins, 140 to 170 um
across the slice, +45.5 ps) and ``flush_ready``, which goes from its port
straight to the load enables of the flush data registers (+48.2 ps)::

    u_window.u_window_ram0 -> u_map_cache.m2_data_write_low   44.6
    u_window.u_window_ram0 -> u_map_cache.g_tag[3] addr_in    45.5
    flush_ready -> u_flush_queue.flush_data[100]              48.2

A global route of this placement, outside the flow, used 18.9% of the
resources with no overflow and read WNS +32.7 ps on its wires. The power grid
passed check_power_grid on both nets, macros included. An early sign-off run
on the placed DEF passed lock, placement (taps), exceptions, constrained and
sdc in both modes.

Hold repair, the clock tree and routing come in later stages. The flow times
the functional mode only. The shift mode's paths into scan inputs are timed
there too, because the scan enable's case analysis does not disable them.
