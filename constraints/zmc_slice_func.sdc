# Zone map cache slice, functional mode (ps, fF)

# core clock
create_clock -name clk_core -period 870 [get_ports clk_core]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their cell delays take twice the
# derate of the kit's cells.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# test enable
# Scan shift is timed as a mode of its own, so this mode holds scan_en low.
# Every flop then takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The slice's timing views are written with timing_view set and no driving
# cell, because the model would count the driver into every arc and the top
# would then read hold from the slice about 20 ps too good.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# spine interfaces
# The spine takes 450 ps of every period outside the slice, counted from the
# mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set spine_budget 450

set inputs [get_ports {
    rst_core_n
    cmd_valid cmd_data[*]
    cpl_valid cpl_data[*]
    lkp_valid lkp_data[*]
    fill_valid fill_last fill_data[*]
    aresp_ready lres_ready flush_ready flush_ack
    cfg_zone_cap[*] cfg_flush_high[*] cfg_flush_low[*] cfg_update
    scan_in[*]
}]
set outputs [get_ports {
    cmd_ready cpl_ready lkp_ready fill_ready
    aresp_valid aresp_data[*]
    lres_valid lres_data[*]
    flush_valid flush_last flush_data[*]
    evt_* busy
    scan_out[*]
}]

set_input_delay {*}$outside -max $spine_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $spine_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
