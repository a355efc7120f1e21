# band_engine repair round on the routed database, timed on extracted parasitics

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/band_engine/settings.tcl
source flow/band_engine/corners.tcl
set build $::env(BAND_BUILD)
set input $build/$::env(ECO_INPUT)
set spef $build/$::env(ECO_SPEF)
set output $::env(ECO_OUTPUT)

# Both corners with the routed wires' extraction. The constraints are read once the parasitics are in, since the port delays count from the mean clock arrival.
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
set_routing_layers -signal [join $routing_layers -] -clock M4-M6

set_case_analysis 0 [get_ports scan_en]
puts "== before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
unset_case_analysis [get_ports scan_en]

set masters [master_snapshot]

# Clock leaves, then the tree above them. Sign-off holds the register clock-pin slew to 60 ps at the typical corner, and the routed partition's slow corner reads about 7% above its typical one, so the leaves aim at 52 ps at the slow corner. Sizing up a leaf loads its parent, so the tree's buffer inputs are held to 80 ps, well inside the 120 ps limit at every corner, and the leaves are looked at once more.
set leaf_target 52.0
set tree_target 80.0
repair_clock_nets $leaf_target leaves
repair_clock_nets $tree_target tree
repair_clock_nets $leaf_target leaves

# Estimate every net from placement and read the extraction over it again, so that the nets which the repair adds are timed with placement parasitics instead of wire-load models (EST-0027). The estimate must follow the clock changes, since repair_design stops on pending changes (EST-0104). The split clock leaves keep the extraction of all their former sinks, which is pessimistic.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Slew toward rev B's 90 ps, as the tree stage aims, then setup with scan_en held low as in sign-off's functional mode, then hold at both corners with scan_en free so that the shift paths are repaired too. The hold margin of 10 ps covers rev B's uncertainty and the few ps that flat timing of the top finds.
# The setup repair removes no buffers, since merging the routes of a removed buffer's nets stops incremental global routing (GRT-0703) where one of them is new in this session.
repair_design -slew_margin 25 -cap_margin 10
buffer_slow_nets 95.0 BUFx4_ASAP7_75t_L slew_$output
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
puts "== after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
puts "== worst clock pins: [lrange [lsort -real -decreasing -index 1 [slow_clock_nets 0.0]] 0 4]"

# Legalize only what the repair added or resized, two sites clear of its neighbours. When only the changed nets were routed again, a flop's SI pin beside a new cell lost its access with one site (DRT-1231); the padding is kept for the router's pin access.
set changed [changed_cells $masters]
set_placement_padding -instances $changed -left 2 -right 2
set locked [lock_placement $masters]
detailed_placement
unlock_placement $locked
set_placement_padding -instances $changed -left 0 -right 0
check_placement -verbose

# Route the whole block again from a fresh global route. Routing only the changed nets on the guides of an incremental global route held 474 violations from the third pass to the sixty-fourth (236 of them on cells that the round added, 71 of them V5 cut spacing over the macros), while the stock sequence of global and detailed routing had routed the block to none; the global and detailed routing stages therefore run again on this database.
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "== wires destroyed on $destroyed nets; the block is routed again from global routing"

save_stage $build/$output.odb
