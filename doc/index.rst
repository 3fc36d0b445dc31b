Zone map cache (ZMC)
====================

The ZMC is the zoned-namespace extent-map cache and write-pointer ordering
engine of the SSD controller. It assigns zone-append addresses, tracks which
blocks of each zone the flash has programmed, and caches each zone's extent
map for the read path. It is built in ASAP7 at 1.15 GHz from eight hardened
``zmc_slice`` partitions of 256 zones each and the ``zmc_top`` spine that
joins them.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   design_review
   model_checking
