# band_engine global route

source flow/common/stage.tcl
source flow/band_engine/settings.tcl
source flow/band_engine/corners.tcl
set build $::env(BAND_BUILD)

set input [expr {[info exists ::env(GRT_INPUT)] ? $::env(GRT_INPUT) : "6_2_repair.odb"}]
set output [expr {[info exists ::env(GRT_OUTPUT)] ? $::env(GRT_OUTPUT) : "7_1_grt"}]
set prefix [expr {$output eq "7_1_grt" ? "7_1" : $output}]
open_repair_stage $build/$input placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# Route signals on M2 to M6 and the clock on M4 to M6, with the platform's quarter of every layer kept back.
set_routing_layers -signal [join $routing_layers -] -clock M4-M6
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

# Stop on any overflow, since detailed routing of a congested block does not converge.
file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/${prefix}_congestion.rpt -congestion_iterations 50 -verbose

# timing with global-route wires
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_tns

# No repair follows here. With global-route wires, repair_timing spent over 8 minutes on its first pass over 38 endpoints without a result, after repair_design had taken 10 minutes for 844 buffers, so the block goes to detailed routing with the repair of the tree stage.

# ASAP7's technology LEF has no antenna rules, so this check must come out empty.
check_antennas -report_file $build/reports/${prefix}_antennas.txt

save_stage $build/$output.odb
