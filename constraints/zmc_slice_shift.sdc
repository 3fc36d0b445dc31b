# Zone map cache slice, scan shift mode (ps, fF)

# core clock at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Shift holds scan_en high: every flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan and spine interfaces
# Chains run from slice to slice through the spine, which takes the same 450 ps
# outside the slice as in functional mode. The other ports keep that budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set spine_budget 450

set inputs [get_ports {
    scan_in[*]
    rst_core_n
    cmd_valid cmd_data[*]
    cpl_valid cpl_data[*]
    lkp_valid lkp_data[*]
    fill_valid fill_last fill_data[*]
    aresp_ready lres_ready flush_ready flush_ack
    cfg_zone_cap[*] cfg_flush_high[*] cfg_flush_low[*] cfg_update
}]
set outputs [get_ports {
    scan_out[*]
    cmd_ready cpl_ready lkp_ready fill_ready
    aresp_valid aresp_data[*]
    lres_valid lres_data[*]
    flush_valid flush_last flush_data[*]
    evt_* busy
}]

set_input_delay {*}$outside -max $spine_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $spine_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
