Slice views 1: abstract and timing views for the top
====================================================

The top's floorplan needs the slice's abstract and its timing views before the
slice is routed, so the first views were written from the placed database
(``SLICE_VIEW_STAGE=4_place``) and the same target was later pointed at the
routed one. The abstract blocks every layer that the slice uses over its whole
outline and keeps 652 signal pins on M5 at the north edge and the supply pins
on the M6 straps. Each timing view is written in a session that loads its own
corner alone.

Two things in the views were not what the plan assumed.

The functional constraints drive every input, the clock included, from a
``BUFx4``. In a timing view that driver is counted into every arc, so the
routed view would have carried about 20 ps of the slice's own constraint into
the top's clock. The constraints now leave the driver out when
``timing_view`` is set. The mean register arrival read from the slice's clock
pin shows the difference:

=========  ==========================  ==========================
corner     with the driver (flow)      without it (views)
=========  ==========================  ==========================
slow       191.8 ps                    172.5 ps
typical    (not loaded in the flow)    128.1 ps
fast       110.5 ps                    102.8 ps
=========  ==========================  ==========================

The top must balance its trunk to the second column (review finding R9). The
views come from the routed database with its extracted parasitics, and each
session writes its figure to ``reports/view_clock_CORNER.rpt``.

The views also leave the scan enable free. With it held low, as in the
functional constraints, the scan flops' scan-input checks drop out and the
slice's ``scan_in`` pins would carry no setup or hold check into the top's
shift mode. Free, the view carries both modes' arcs.

The placed views had an ideal clock, no clock insertion and a pulse-width
limit of about 28 ns on ``clk_core``, which came from the unbuffered clock
net's slew. They were good for the outline and pins only, and were replaced
by the routed views once those existed.

Not checked: the views against the top's own flat timing across the
hierarchy, which needs the top's routed database.
