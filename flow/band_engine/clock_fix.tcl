# band_engine: clock leaf repair at the typical corner on the routed partition
#
# Sign-off holds register clock-pin slew to 60 ps at the typical corner. The
# first repair round on the routed partition (7_7_eco) splits the clock leaves
# on estimated wires; on its routed wires one split leaf, clknet_split_16 (a
# BUFx24 with eight registers and the stage-3 delay line's two clock pins),
# read 68.5 ps at five register pins in the sign-off run of the final
# database from 7_10_fix (runs/rebuild.rst). A swap of the leaf drivers to
# SLVT moved it by 1.4 ps only: the slew is in the wire and its load. This
# stage times the typical corner on the routed database's own extraction,
# sizes up or splits each leaf whose worst clock pin is over the target, as
# the repair rounds do (repair_clock_nets), legalizes only the new and resized
# buffers and routes only the nets that changed, on the kept wires.

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/band_engine/settings.tcl
set build $::env(BAND_BUILD)
set input $build/$::env(CLOCK_INPUT)
set spef $build/$::env(CLOCK_SPEF)
set output $::env(CLOCK_OUTPUT)
# 5 ps under sign-off's 60 ps, since the new nets are timed on estimates
set target 55.0

puts "== open $input (typical, extracted parasitics)"
read_db $input
read_corner_libraries typical
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/band_engine_func.sdc
set_propagated_clock [all_clocks]
set_cut_resistances
read_spef $spef

set worst [lsort -real -decreasing -index 1 [slow_clock_nets 0.0]]
puts "== worst clock leaves before: [lrange $worst 0 4]"
set over [slow_clock_nets $target]
puts "== [llength $over] leaves over [format %.0f $target] ps at the typical corner"
if {![llength $over]} {
  error "no clock leaf over $target ps: nothing for this stage to repair"
}

set_routing_layers -signal [join $routing_layers -] -clock M4-M6
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set before [net_snapshot]
set masters [master_snapshot]
global_route -start_incremental
repair_clock_nets $target leaves
estimate_parasitics -placement
read_spef $spef
set worst [lsort -real -decreasing -index 1 [slow_clock_nets 0.0]]
puts "== worst clock leaves after (estimates on the changed nets): [lrange $worst 0 4]"
if {[info exists ::env(CLOCK_DRY)]} {
  puts "== CLOCK_DRY set: no legalization, no routing, no database written"
  exit 0
}

# Legalize only what the repair added or resized, two sites clear of its neighbours for the router's pin access (DRT-1231).
# This block repeats the end of eco_final.tcl; moving it into flow/common/eco.tcl would change the stamps of every repair stage from 7_3 on.
set changed [changed_cells $masters]
puts "== [llength $changed] cells added or resized"
set_placement_padding -instances $changed -left 2 -right 2
set locked [lock_placement $masters]
detailed_placement
unlock_placement $locked
set_placement_padding -instances $changed -left 0 -right 0
check_placement -verbose

destroy_changed_wires $before
global_route -end_incremental
file mkdir $build/reports
route_repaired [list -output_drc $build/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1]
check_antennas -report_file $build/reports/${output}_antennas.txt

save_stage $build/$output.odb
