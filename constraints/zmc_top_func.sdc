# Zone map cache top level, functional mode (ps, fF)

# clocks
# clk_axil is clk_core divided by two outside the block, with rising edges
# aligned, so paths between the two are ordinary synchronous paths.
create_clock -name clk_core -period 870 [get_ports clk_core]
create_clock -name clk_axil -period 1740 [get_ports clk_axil]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take twice the derate of the
# kit's cells wherever a session loads them.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
if {[llength $macro_cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $macro_cells
    set_timing_derate -cell_delay -late 1.10 $macro_cells
}

# The slice is timed by its own views at each corner. A session that has only
# its typical view sets slice_typical_only, and the slice then takes the
# memories' derate.
if {[info exists ::slice_typical_only] && $::slice_typical_only} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */zmc_slice]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */zmc_slice]
}

# test enable
# Scan shift is timed as a mode of its own, so this mode holds scan_en low:
# every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The top's timing views are written with timing_view set and no driving
# cell, as the slice's are, because the model would count the driver into
# the clock's insertion delay and every clock-to-output arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axil_outside [at_mean_arrival clk_axil]

# host front end, west edge
set host_inputs [get_ports {host_cmd_valid host_cmd_data[*] host_resp_ready}]
set host_outputs [get_ports {host_cmd_ready host_resp_valid host_resp_data[*]}]
set_input_delay {*}$core_outside -max 350 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 350 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# read path, north edge
set read_inputs [get_ports {rdp_lkp_valid rdp_lkp_data[*] rdp_res_ready}]
set read_outputs [get_ports {rdp_lkp_ready rdp_res_valid rdp_res_data[*]}]
set_input_delay {*}$core_outside -max 390 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 390 $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# flash back end, east edge
set flash_inputs [get_ports {
    fbe_cpl_valid fbe_cpl_data[*]
    fbe_fill_valid fbe_fill_data[*]
    fbe_flush_ready
}]
set flash_outputs [get_ports {fbe_cpl_ready fbe_fill_ready fbe_flush_valid fbe_flush_data[*]}]
set_input_delay {*}$core_outside -max 470 $flash_inputs
set_input_delay {*}$core_outside -min 0 $flash_inputs
set_output_delay {*}$core_outside -max 470 $flash_outputs
set_output_delay {*}$core_outside -min 0 $flash_outputs

# AXI4-Lite register port, west edge, on its own clock
set axil_inputs [get_ports {
    axil_awvalid axil_awaddr[*] axil_awprot[*]
    axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready
    axil_arvalid axil_araddr[*] axil_arprot[*]
    axil_rready
}]
set axil_outputs [get_ports {
    axil_awready axil_wready
    axil_bvalid axil_bresp[*]
    axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]
}]
set_input_delay {*}$axil_outside -max 870 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 870 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Scan ports carry nothing while scan_en is low, but stay timed so that no
# path is left open. The ends of a chain lie up to 400 um from the slices at
# the row ends, so the tester takes only a fifth of each chain's clock period
# here. Chain 16 runs on clk_axil.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 174 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 174 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axil_outside -max 348 [get_ports {scan_in[16]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axil_outside -max 348 [get_ports {scan_out[16]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[16]}]

# resets
# Both resets are asynchronous at the ports, and each is sampled only by the
# first stage of its own two-flop synchronizer. The wire to that stage is
# bounded by one period of its clock and has no hold check.
set_max_delay 870 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1740 -ignore_clock_latency -from [get_ports rst_axil_n]
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n}]
