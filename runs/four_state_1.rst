Four-state reset run 1: top RTL
===============================

``make four-state`` runs the top RTL with the macro models in the project's
simulator, in four states, so that every flop and memory word starts unknown.
Both resets are low from the start with both clocks running (870 and 1740 ps,
rising edges aligned) and are released together after 8 ``clk_axil`` cycles.
The bench then waits for the sweep to end, idles 128 core cycles, makes one
request on each port (an AXI read of ``ID``, an AXI write of ``ZONE_CAP``, an
append, a lookup, a completion, a second lookup and a fill) and idles another
128 cycles. From the fourth edge of each clock after the resets are sampled
low, the valid and ready outputs of that clock and ``scan_out`` are checked
half a cycle after every edge, and none may be unknown or floating. Data
outputs are not checked, since the generations come from memory words that
stay unknown.

The sources are the files that ``design.json`` lists, on commit e76d99e.

Results
-------

::

    host_cmd_ready high 262 core cycles after the resets
    AXI read 000: 5a4d4301, rresp 0
    AXI write 008 = 00010000: bresp 0
    append response: tag 0011, status 0, LBA 0000240000
    lookup result: tag 0021, status 1
    lookup result: tag 0022, status 0
    FOUR-STATE PASS: 594 clk_core and 296 clk_axil cycles checked

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Outputs
     - Unknown cycles
   * - ``host_cmd_ready``, ``rdp_lkp_ready``, ``fbe_cpl_ready``, ``fbe_fill_ready``
     - 0 of 594
   * - ``host_resp_valid``, ``rdp_res_valid``, ``fbe_flush_valid``
     - 0 of 594
   * - ``scan_out[16:0]``
     - 0 of 594
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``, ``axil_rvalid``
     - 0 of 296

The readies rose 262 core cycles after the resets were released, within the
interface's 272. The lookup before the completion answered in flight (1) and
the one after it mapped (0). In the RTL ``scan_out[15:0]`` are the slices' ties
and ``scan_out[16]`` is ``scan_in[16]``, so they are known as long as the bench
drives the scan inputs.

The simulator warned that ``m2_set`` and ``m2_way`` in the map cache
(``rtl/zmc_map_cache.v``, line 420) are used ahead of their declaration.

Bad input
---------

A copy of the RTL whose AXI register block lost the reset of ``axil_bvalid``
failed for the seven ``clk_axil`` cycles from the fourth edge until the
released reset let the flop load a known value::

    axil_bvalid is unknown after clk_axil edge 4
    ...
    axil_bvalid is unknown after clk_axil edge 10
    FOUR-STATE FAIL: 7 unknown outputs

Not checked
-----------

The fill in this run is compared against a generation that is unknown in four
states, so its outcome says nothing about the design. Only whether the control
outputs stay known is judged. Each reset alone is not run here, and neither is
a netlist.
