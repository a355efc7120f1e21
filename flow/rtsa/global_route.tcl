# rtsa global route

source flow/common/stage.tcl
source flow/rtsa/settings.tcl
source flow/rtsa/corners.tcl
set build $::env(RTSA_BUILD)

set ::clock_tree_built 1
open_top_corners $build/6_2_repair.odb {slow fast}
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]

# Signals use M2 to M7, since M1 holds the rails and M8 and M9 the mesh.
# Clocks stay on M4 and above. M8 and M9 are named in the range with no
# capacity at all, because with M7 as the top layer the router blocks M7 over
# the partitions too, which left 54,447 of overflow on M3 and M5, and with M9
# on top it left 7.
# Half of M2 is kept back for pin access. With every track offered, M2 carried
# twice the demand of M4 and the detailed router stalled in the channels; an
# adjustment of 0.3 on every layer did not converge in 40 minutes.
set_routing_layers -signal M2-M9 -clock M4-M7
set_global_routing_layer_adjustment [join $routing_layers -] 0.0
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M8-M9 1.0

# route
file mkdir $build/reports
global_route -congestion_iterations 30 -congestion_report_file $build/reports/6_3_congestion.rpt -verbose

# timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}

# Timing is not repaired again here. On earlier routes the resizer was
# stopped after six minutes of its first pass.

save_stage $build/6_3_grt.odb
