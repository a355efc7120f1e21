# rtsa functional mode

# core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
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

# band inputs, west edge
set_input_delay {*}$core -max 380 [get_ports band*_sample]
set_input_delay {*}$core -min 0 [get_ports band*_sample]

# trigger gate and frame strobe, notch edges
set_input_delay {*}$core -max 330 [get_ports {trig_gate frame_strobe}]
set_input_delay {*}$core -min 0 [get_ports {trig_gate frame_strobe}]

# spectrogram lines, east edge
set_input_delay {*}$core -max 500 [get_ports sgram_credit]
set_input_delay {*}$core -min 0 [get_ports sgram_credit]
set_output_delay {*}$core -max 500 [get_ports {sgram_valid sgram_data*}]
set_output_delay {*}$core -min 0 [get_ports {sgram_valid sgram_data*}]

# persistence readout, south edge
set_input_delay {*}$core -max 450 [get_ports pers_tready]
set_input_delay {*}$core -min 0 [get_ports pers_tready]
set_output_delay {*}$core -max 450 [get_ports {pers_tvalid pers_tdata* pers_tlast}]
set_output_delay {*}$core -min 0 [get_ports {pers_tvalid pers_tdata* pers_tlast}]

# scan ports
# The functional mode is the one with scan_en at 0, so the enable is held there.
# The shift mode times the enable tree and the chains.
set_case_analysis 0 [get_ports scan_en]
# The flow frees scan_en where it repairs hold, and the enable then has the
# same minimum as in shift mode, on the clock of each domain's flops.
set_input_delay {*}$core -max 100 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 100 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# The chain ports carry nothing in this mode and get a nominal 100 ps outside,
# on the clock of each chain's flops: chain 15 holds the hclk flops.
set chain_budget 100
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $chain_budget [get_ports $core_chain_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core -max $chain_budget [get_ports $core_chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$fabric -max $chain_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $chain_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# core reset
# rst_n is asynchronous and enters a two-stage synchronizer. Its path to the
# first stage is bounded to one core period instead of timed against a clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# No hold check, since the synchronizer takes any arrival.
set_false_path -hold -from [get_ports rst_n]

# AHB-Lite, south edge
set_input_delay {*}$fabric -max 1800 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 1800 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# fabric reset
# hresetn is used directly as the fabric domain's synchronous reset, so it has
# the AHB-Lite input budget.
set_input_delay {*}$fabric -max 1800 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# clk and hclk crossings
# The clocks are asynchronous, and every crossing goes through a synchronizer
# or a request and acknowledge handshake. Each path is bounded to one core
# period, so that a request and its data bits arrive within one sampling
# cycle.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from clk to hclk, whose edges have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from hclk to clk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from hclk to clk, for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
