# rtsa repair round on the routed database, timed on extracted parasitics

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/rtsa/settings.tcl
source flow/rtsa/corners.tcl
set build $::env(RTSA_BUILD)
set spef $build/6_4_extract.spef

# Both corners with the routed partition's views and the top's extraction. The constraints are read again once the parasitics are in, since the port delays count from the mean clock arrival.
set ::clock_tree_built 1
open_top_corners $build/6_4_route.odb {slow fast}
check_band_abstract $::env(RTSA_BAND_VIEWS)/band_engine.lef

read_extracted $spef {slow fast}
read_sdc constraints/rtsa_func.sdc
read_extracted $spef {slow fast}
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
set_wire_rc -clock -layer M5

set_case_analysis 0 [get_ports scan_en]
puts "== before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

# Offer the router the layers of the global route stage.
set_routing_layers -signal M2-M9 -clock M4-M7
set_global_routing_layer_adjustment [join $routing_layers -] 0.0
set_global_routing_layer_adjustment M8-M9 1.0
set before [net_snapshot]
set masters [master_snapshot]
global_route -start_incremental

# port register balance
# The leaves of port registers that the extraction shows early get buffers in
# front of their drivers (port_balance.tcl); the clock net repair below then
# sees the new nets.
source flow/rtsa/port_balance.tcl
balance_port_registers clk BUFx4_ASAP7_75t_L 30.0 15.0 30.0 20.0 {
  estimate_parasitics -placement
  read_extracted $spef {slow fast}
}

# Free scan_en after the balance
# The balance counts the port registers of sign-off's functional mode, so
# scan_en stays at 0 until here. With its input delay, every scan flop would
# count as one.
unset_case_analysis [get_ports scan_en]

# clock leaf and tree slew
# Sign-off holds the register clock-pin slew to 60 ps at the typical corner, so the leaves aim at 52 ps at the slow one. The tree's buffer inputs, loaded by the sized-up leaves, are held to 80 ps.
repair_clock_nets 52.0 leaves
repair_clock_nets 80.0 tree
repair_clock_nets 52.0 leaves

# Estimate every net from placement and read the extraction over it again, so that the nets which the repair adds are timed with placement parasitics instead of wire-load models. The estimate must follow the clock changes, since repair_design stops on pending changes (EST-0104).
estimate_parasitics -placement
read_extracted $spef {slow fast}

# Slew toward rev B's 90 ps, then setup with scan_en held low as in sign-off's functional mode, then hold at both corners with scan_en free, with 10 ps of margin for rev B.
repair_design -slew_margin 25 -cap_margin 10
buffer_slow_nets 95.0 BUFx4_ASAP7_75t_L slew_6_4_eco
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10

# Legalize only what the repair added or resized.
set changed [changed_cells $masters]
set_placement_padding -instances $changed -left 2 -right 2
set locked [lock_placement $masters]
detailed_placement
unlock_placement $locked
set_placement_padding -instances $changed -left 0 -right 0
check_placement

# Route the changed nets again on the existing wires.
destroy_changed_wires $before
global_route -end_incremental
set_routing_layers -signal [join $routing_layers -] -clock M4-M7
file mkdir $build/reports
route_repaired [list -output_drc $build/reports/6_4_eco.drc -droute_end_iter 64 -verbose 1]

save_stage $build/6_4_eco.odb
