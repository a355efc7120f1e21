# band_engine scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Scan enable is an input with the shift budget below, so its paths to the SE
# pin of every scan flip-flop and to the test enable of every clock gate are
# timed, with the chain and functional paths beside them.

# design rules
set_max_transition 120 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file Liberty is typical only, so their arcs get 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 3 [all_outputs]

# scan chains
set budget [expr {round(0.6 * $period)}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, same budget as the chains
set functional_inputs [get_ports {band_sample* rst_n frame_* cfg_* tbl_wr_* prd_req_* prd_in_* up_merged_*}]
set functional_outputs [get_ports {lo_bin_* up_bin_* prd_out_* psd_*}]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
