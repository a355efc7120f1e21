# rtsa global route

source flow/common/stage.tcl
source flow/common/eco.tcl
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

# repair on the routes
# The tree stages repair on placement estimates. On the global routes of the
# placement of a64e11a the seam units' product paths lost 65 ps against those
# estimates (slow setup +2.9 ps at the tree report, -62.8 ps on the routes,
# 113 endpoints), from longer data wires: the clock latencies on the routes
# stay within 3 to 32 ps of the estimates, with the same 46 ps spread. A
# setup and hold repair on the routes alone passed timing, but left 3,378 data
# pins above 90 ps of slew (61 on the estimates) and 64 pins over 120 ps,
# among them leaf buffer inputs on the tree's sixth level at 198 ps (nine
# leaves over 115 um on one BUFx12).
# So the repair round of the routed top runs here first, on the routes'
# parasitics, which the resizer keeps up to date by routing the nets it
# changes: clock net slew, data slew, setup, then hold.
global_route -start_incremental

# clock root
# The tree builder placed the root buffer of the partitions' branch 90 um from
# the clk port, and the port's driver reached it at 125 ps of slew on the
# routes. Moving the root beside the port only moved the long wire to its
# output, where the tree repair split it with a buffer on the port's net
# again. So the loads of the port farther than 20 um from it get a repeater
# halfway to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set far {}
set x 0.0
set y 0.0
foreach iterm [[$port getNet] getITerms] {
  lassign [$iterm getAvgXY] found load_x load_y
  if {abs($load_x - $port_x) + abs($load_y - $port_y) > 20 * $dbu} {
    lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
}
# insert_buffer legalizes a buffer for one load with the detailed placer,
# which fails on a divide by zero (signal 8) before its first run in the session
detailed_placement
if {[llength $far]} {
  set x [expr {($port_x + $x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($port_y + $y / [llength $far]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk -load_pins [get_pins $far] -location [list $x $y] \
    -buffer_name clock_root_repeater -net_name clock_root_repeater_net
  set new_net [[sta::sta_to_db_pin [get_pins [lindex $far 0]]] getNet]
  $new_net setSigType CLOCK
  puts [format "== clk: %d loads to clock_root_repeater at (%.1f, %.1f)" [llength $far] $x $y]
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_3_congestion_root.rpt
estimate_parasitics -global_routing

# clock nets
global_route -start_incremental
repair_clock_nets 52.0 leaves
repair_clock_nets 80.0 tree
repair_clock_nets 52.0 leaves
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_3_congestion_clock.rpt
# A placement estimate first clears the changes that the clock repair left
# pending, on which repair_design stops (EST-0104); the routes' estimate
# follows.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_check_types -max_slew -violators

# long nets
# A split leaves the new buffer at the centre of the far sinks, so its input
# wire is as long as before: on an earlier run of this stage the split
# buffers' inputs read up to 205 ps, and a BUFx16f wire buffer of the register
# block drove 143 um at 211 ps, which repair_design left. Each net with an
# input over 100 ps gets a repeater halfway between its driver and the centre
# of its far loads (those at least half the farthest load's distance away),
# and the repeater takes those loads.
proc long_nets {target} {
  set block [ord::get_db_block]
  set over [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] > $target} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set over [get_full_name $net] 1
      }
    }
  }
  set found {}
  foreach name [dict keys $over] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      puts "== $name is driven by a port and is left as it is"
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found_xy driver_x driver_y
    set loads {}
    set farthest 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found_xy x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $pin $x $y $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
    set far {}
    set x 0.0
    set y 0.0
    foreach load $loads {
      if {[lindex $load 3] >= $farthest / 2} {
        lappend far [get_full_name [lindex $load 0]]
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
    }
    set x [expr {($driver_x + $x / [llength $far]) / 2.0}]
    set y [expr {($driver_y + $y / [llength $far]) / 2.0}]
    lappend found [list $name $far $x $y [llength $loads] $farthest [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]]
  }
  return $found
}

# The nets are chosen on the routes' parasitics; the repeaters go in on
# placement estimates, since with the routes' parasitics each insertion
# routes the design's dirty nets again (about a minute each).
set long [long_nets 100.0]
estimate_parasitics -placement
global_route -start_incremental
set count 0
foreach entry $long {
  lassign $entry name far x y loads farthest clock
  set pins [get_pins $far]
  if {[llength $far] == 1} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name repeater_6_3_$count -net_name repeater_6_3_net_$count
  } else {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $name -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name repeater_6_3_$count -net_name repeater_6_3_net_$count
  }
  set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  if {$new_net eq "NULL" || [$new_net getName] eq $name} {
    error "insert_buffer left the loads of $name where they were"
  }
  # a clock net's new part is a clock net too, for the router's clock layers
  if {$clock} {
    $new_net setSigType CLOCK
  }
  puts [format "== %s: %d of %d loads to repeater_6_3_%d at (%.1f, %.1f), %.0f um from the driver to the farthest" \
    $name [llength $far] $loads $count [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {double($farthest) / $dbu}]]
  incr count
}
puts "== $count repeaters on nets with an input over 100 ps"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_3_congestion_repeaters.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
report_check_types -max_slew -violators

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
for {set call 1} {$call <= 3} {incr call} {
  repair_timing -hold -hold_margin 10
  set hold [sta::worst_slack_cmd min]
  puts [format "== hold repair call %d on the routes: worst hold slack %.1f ps" $call [expr {$hold * 1e12}]]
  if {$hold >= 0.0} {
    break
  }
}
set_case_analysis 0 [get_ports scan_en]

# The hold buffers cost setup (-5.3 ps after them on an earlier run of this
# stage), which is repaired once more with the hold buffers kept.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
report_worst_slack -min

# legalize, and route the nets that legalization moved
global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement
global_route -end_incremental -congestion_report_file $build/reports/6_3_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -violators

save_stage $build/6_3_grt.odb
