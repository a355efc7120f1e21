# band_engine repair round on the routed database, timed on extracted parasitics

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/band_engine/settings.tcl
source flow/band_engine/corners.tcl
set build $::env(BAND_BUILD)
set spef $build/7_3_extract.spef

# Both corners with the routed wires' extraction. The constraints are read once the parasitics are in, since the port delays count from the mean clock arrival.
puts "== open $build/7_2_route.odb (slow and fast, extracted parasitics)"
read_db $build/7_2_route.odb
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

set before [net_snapshot]
set masters [master_snapshot]
global_route -start_incremental

# Clock leaves. Sign-off holds the register clock-pin slew to 60 ps at the typical corner; the routed partition's slow corner read 7% above its typical one, so 55 ps at the slow corner leaves a few ps. Each leaf driver over that is upsized, and a leaf still over it at the strongest buffer is split in two by a second buffer on the same input, placed at the centre of the half of the registers farther from the first.
set clock_target 55.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach stronger {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
  set resized 0
  foreach entry [slow_clock_nets $clock_target] {
    lassign $entry net_name slew
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master in {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} && $master ne $stronger} {
      replace_cell $cell $stronger
      incr resized
    }
  }
  puts "== $resized clock buffers upsized to $stronger"
}
set split 0
foreach entry [slow_clock_nets $clock_target] {
  lassign $entry net_name slew
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![string match BUF* $master]} {
    puts [format "== %s at %.1f ps is driven by %s and is left as it is" $net_name $slew $master]
    continue
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend sinks [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set sinks [lsort -integer -index 3 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set x 0
  set y 0
  foreach sink $far {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set x [expr {double($x) / [llength $far] / $dbu}]
  set y [expr {double($y) / [llength $far] / $dbu}]
  set name ${net_name}_split
  set block [ord::get_db_block]
  set db_master [[ord::get_db] findMaster $master]
  set new_net [odb::dbNet_create $block $name]
  $new_net setSigType CLOCK
  set inst [odb::dbInst_create $block $db_master $name]
  [$inst findITerm A] connect [[sta::sta_to_db_pin $input] getNet]
  [$inst findITerm Y] connect $new_net
  foreach sink $far {
    set iterm [sta::sta_to_db_pin [lindex $sink 0]]
    $iterm disconnect
    $iterm connect $new_net
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  puts [format "== %s at %.1f ps split: %d registers moved to %s at (%.1f, %.1f)" $net_name $slew [llength $far] $name $x $y]
  incr split
}
puts "== $split clock leaves split"

# Slew toward rev B's 90 ps, as the tree stage aims, then setup with scan_en held low as in sign-off's functional mode, then hold at both corners with scan_en free so that the shift paths are repaired too. The hold margin of 10 ps covers rev B's uncertainty and the few ps that flat timing of the top finds.
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# Legalize only what the repair added or resized, one site clear of its neighbours so that no routed pin loses its access.
set changed [changed_cells $masters]
set_placement_padding -instances $changed -left 1 -right 1
set locked [lock_placement $masters]
detailed_placement
unlock_placement $locked
set_placement_padding -instances $changed -left 0 -right 0
check_placement -verbose

# Route the changed nets again on the existing wires.
destroy_changed_wires $before
global_route -end_incremental
file mkdir $build/reports
route_repaired [list -output_drc $build/reports/7_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]

save_stage $build/7_3_eco.odb
