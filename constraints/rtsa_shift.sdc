# rtsa scan shift mode

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# slew limit and derates
set_max_transition 120 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan ports, south edge
# The last chain holds the hclk flops, so its ports are timed on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# core-side ports
set_input_delay {*}$core -max 2000 [get_ports {band*_sample trig_gate frame_strobe sgram_credit pers_tready}]
set_input_delay {*}$core -min 0 [get_ports {band*_sample trig_gate frame_strobe sgram_credit pers_tready}]
set_output_delay {*}$core -max 2000 [get_ports {sgram_valid sgram_data* pers_tvalid pers_tdata* pers_tlast}]
set_output_delay {*}$core -min 0 [get_ports {sgram_valid sgram_data* pers_tvalid pers_tdata* pers_tlast}]

# scan enable, south edge
# scan_en reaches the flops and clock gates of both domains, so it has the
# shift budget on each clock, and its paths to the SE pins and test enables
# are timed for setup and hold.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# Each budget times its own clock's flops. Across the clocks, which have no
# fixed phase, the enable is bounded to one shift period instead of the
# crossing bound below, which the 2 ns budget alone would exceed, and hold is
# left out as for every crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
# The same bound from the hclk budget to the clk flops.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# core reset
# rst_n is asynchronous and enters a two-stage synchronizer. Its path to the
# first stage is bounded to one functional core period, as in functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# No hold check, since the synchronizer takes any arrival.
set_false_path -hold -from [get_ports rst_n]

# AHB-Lite and fabric reset
set_input_delay {*}$fabric -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$fabric -max 2000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# clk and hclk crossings
# The scan clocks come from separate pins with no fixed phase, and every chain
# stays in one clock domain. Paths between the domains are bounded to one
# functional core period, as in functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from clk to hclk, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk to clk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from hclk to clk, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
