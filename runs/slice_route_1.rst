Slice route 1: first detailed route
===================================

The first route of the slice took the clock-tree database through global
routing, setup and hold repair on the global routes, detailed routing, fill
and extraction. Signals use M2 to M6 and clocks M4 to M6, with a quarter of
each layer's global-routing capacity held back.

Global routing ended without overflow. A few gcell edges went past the
reduced capacity, each by one track and all within the full one, so the
route was judged good enough to go on.

Detailed routing left two spacing markers on M4, both at the seam between the
two tag macros of a column, which were stacked with no gap::

    violation type: Metal Spacing
        srcs: net:_05071_ inst:u_map_cache.g_tag\[2\].u_tag_ram.u_mem
        bbox = (103.8960, 93.1200) - (103.9320, 93.1680) on Layer M4
    violation type: Metal Spacing
        srcs: net:_05015_ inst:u_map_cache.g_tag\[0\].u_tag_ram.u_mem
        bbox = (122.5260, 93.1200) - (122.5620, 93.1680) on Layer M4

The lowest pin of the 64x28 macro (``rd_out[0]``) lies 48 nm above its lower
edge. With another macro's obstruction right below, no wire can reach it
spaced from both. The floorplan now keeps a halo between the two macros of
each column, as between all other macros, which moves the upper row of tags
up by 2 um. The core rows lost 67 um2 to it.

The run then stopped at fill, because fill cells were named in one Vt and
the filler placement wants a filler for every implant that meets a gap. Fill
cells are now given in all three Vt.

=============================  ==================  ==================
                               run 1               run 2 (next record)
=============================  ==================  ==================
tag macros in a column         abutted             2 um halo
global routing overflow        0                   0
router violations              2 (M4 spacing)      0
fill                           stopped             every row filled
=============================  ==================  ==================

Timing was not read in this run, since it ended before extraction.
