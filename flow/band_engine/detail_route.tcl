# band_engine detailed route

source flow/common/stage.tcl
source flow/band_engine/settings.tcl
set build $::env(BAND_BUILD)

set input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "7_1_grt.odb"}]
set output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "7_2_route"}]
set prefix [expr {$output eq "7_2_route" ? "7_2" : $output}]
puts "== open $build/$input"
read_db $build/$input
read_corner_libraries slow

# route on the global route's guides, M2 to M6
set_routing_layers -signal [join $routing_layers -] -clock M4-M6
file mkdir $build/reports
detailed_route \
  -output_drc $build/reports/${prefix}_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check must come out empty.
check_antennas -report_file $build/reports/${prefix}_antennas.txt

save_stage $build/$output.odb
