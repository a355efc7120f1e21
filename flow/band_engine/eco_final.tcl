# band_engine last repair round: sizes and buffers on the final routing, and routes only the nets that it changes

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/band_engine/settings.tcl
source flow/band_engine/corners.tcl
set build $::env(BAND_BUILD)
# The first round (7_7_eco) repairs the clock leaves and the data; the second
# (7_9_eco, ECO_CLOCKS=0) leaves the tree as routed and repairs the hold
# misses that the first round's clock changes left (-7.1 ps at the fast
# corner on scan paths after its routing).
set input $build/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "7_5_route.odb"}]
set spef $build/[expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "7_6_extract.spef"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "7_7_eco"}]
set clocks [expr {[info exists ::env(ECO_CLOCKS)] ? $::env(ECO_CLOCKS) : 1}]

# A fresh global route gives single clock leaves other wires (clknet_leaf_263_clk_regs went from 82 to 121 um and lost its M6 trunk, 30 ps more clock-pin slew), so this round keeps every wire that it does not have to change.
puts "== open $input (slow and fast, extracted parasitics)"
read_db $input
read_libraries_by_corner {slow fast}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/band_engine_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

set_case_analysis 0 [get_ports scan_en]
puts "== before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
unset_case_analysis [get_ports scan_en]
puts "== worst clock pins: [lrange [lsort -real -decreasing -index 1 [slow_clock_nets 0.0]] 0 4]"

# The layers and reserve of the global route stage, so that the incremental route of the changed nets sees what the first one saw.
set_routing_layers -signal [join $routing_layers -] -clock M4-M6
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set before [net_snapshot]
set masters [master_snapshot]
global_route -start_incremental

# Clock leaves on their final wires: sign-off holds the register clock-pin slew to 60 ps at the typical corner, which read 10% under the slow corner on the routed partition (74.2 and 82.6 ps on one leaf), so the leaves aim at 56 ps at the slow corner, about 50 ps at the typical one. The tree's buffer inputs are held to 80 ps. A leaf that is split keeps the extraction of all its former sinks, which overstates it.
if {$clocks} {
  repair_clock_nets 56.0 leaves
  repair_clock_nets 80.0 tree
  repair_clock_nets 56.0 leaves
} else {
  puts "== clock tree left as routed"
}

# The nets that the repair adds are timed with placement estimates under the extraction of the rest (EST-0027, EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Slew toward rev B's 90 ps, setup with scan_en low as in sign-off's functional mode, then hold with scan_en free and 10 ps of margin for rev B and for flat timing of the top. No buffer is removed, since merging a removed buffer's nets stops incremental global routing (GRT-0703).
repair_design -slew_margin 25 -cap_margin 10
buffer_slow_nets 95.0 BUFx4_ASAP7_75t_L slew_$output
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
puts "== after repair (estimates on the changed nets)"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
unset_case_analysis [get_ports scan_en]
puts "== worst clock pins: [lrange [lsort -real -decreasing -index 1 [slow_clock_nets 0.0]] 0 4]"

# Legalize only what the repair added or resized, two sites clear of its neighbours for the router's pin access (DRT-1231).
set changed [changed_cells $masters]
puts "== [llength $changed] cells added or resized"
set_placement_padding -instances $changed -left 2 -right 2
set locked [lock_placement $masters]
detailed_placement
unlock_placement $locked
set_placement_padding -instances $changed -left 0 -right 0
check_placement -verbose

# Route the changed nets again on the existing wires.
destroy_changed_wires $before
global_route -end_incremental
file mkdir $build/reports
route_repaired [list -output_drc $build/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1]

# ASAP7's technology LEF has no antenna rules, so this check must come out empty.
check_antennas -report_file $build/reports/${output}_antennas.txt

save_stage $build/$output.odb
