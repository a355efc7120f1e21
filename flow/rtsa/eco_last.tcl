# rtsa last repair on the routed database: timing on its own extraction, and the nets that the previous routing left with violations
#
# The repair round (6_4_eco) times the nets it adds on placement estimates;
# once they are routed, sign-off read setup -9.1 ps on one seam path and a
# 121.9 ps pin at the slow corner (runs/rebuild.rst), and the round's routing
# ended with 316 violations (M1/M2 spacing and shorts between its hold buffers'
# nets and their neighbours) that 64 passes of the router did not change.
# This stage times both corners on the extraction of the round's database,
# repairs only what is still over the targets (clock buffers over 110 ps at
# their input moved halfway to their driver, data slew, setup with scan_en held
# low as in the functional mode, then hold), legalizes only what it adds or
# resizes, and routes again the nets that it changes together with every
# signal net that the previous routing's report names, on the kept wires.
# With LAST_TIMING=0 it only routes the reported nets again.

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/rtsa/settings.tcl
source flow/rtsa/corners.tcl
set build $::env(RTSA_BUILD)
set input $build/$::env(LAST_INPUT)
set spef $build/$::env(LAST_SPEF)
set report $build/reports/$::env(LAST_DRC)
set output $::env(LAST_OUTPUT)
set timing [expr {[info exists ::env(LAST_TIMING)] ? $::env(LAST_TIMING) : 1}]

# the nets named by the previous routing's violations
proc reported_nets {report} {
  set source [open $report]
  set text [read $source]
  close $source
  set named [dict create]
  set violations 0
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr violations
    }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
      continue
    }
    # split, not list access, keeps the backslashes of escaped names
    foreach src [split [string trim $srcs] " "] {
      if {[regexp {^net:(.+)$} $src -> name]} {
        dict set named $name 1
      }
    }
  }
  puts "== $violations violations in $report on [dict size $named] nets"
  return [dict keys $named]
}

# Destroy the wires of the reported signal nets; rails are kept.
proc destroy_reported_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  set kept 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of the routing report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      incr kept
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "== wires of $destroyed reported signal nets destroyed, $kept rails kept"
}

proc report_state {title} {
  puts "== $title"
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# Move each clock buffer whose input is over the target on the extraction
# halfway to the driver of its input net. The repair round's tree repair
# times the nets it changes on placement estimates: on the build at 939975a
# it split clknet_leaf_8_clk by a buffer beside its far sink on the same
# input, and once routed that input read 127.9 ps at the slow corner (limit
# 120 ps). A dry run of this stage sized the net's driver up from BUFx12 to
# BUFx24 and the input still read 125.4 ps, since the wire's resistance sets
# it. Halfway, the buffer's input wire and its output wire each take half of
# the length, and the tree keeps its cells. A moved buffer leaves the
# masters' snapshot, so that it is legalized and its nets are routed again;
# until then its nets are timed on the extraction of the old places.
proc move_slow_clock_buffers {target masters_name} {
  upvar 1 $masters_name masters
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set pins {}
  foreach scope {leaves tree} {
    foreach entry [slow_clock_nets $target $scope] {
      foreach pin [get_pins -of_objects [get_nets [lindex $entry 0]] -filter "direction == input"] {
        if {[get_property $pin slew_max] > $target && [lsearch -exact $pins $pin] < 0} {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    if {![string match BUF* $master] || $driver eq ""} {
      puts [format "== clock pin %s at %.1f ps (%s) is left as it is" $name $slew $master]
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    lassign [$inst getLocation] x y
    set new_x [expr {round(($x + $driver_x) / 2.0)}]
    set new_y [expr {round(($y + $driver_y) / 2.0)}]
    $inst setLocation $new_x $new_y
    dict unset masters [$inst getName]
    puts [format "== clock pin %s at %.1f ps: %s moved from (%.1f, %.1f) to (%.1f, %.1f), halfway to %s" $name $slew [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] [get_full_name $driver]]
    incr moved
  }
  puts "== $moved clock buffers moved"
  return $moved
}

set names [reported_nets $report]
set ::clock_tree_built 1
open_top_corners $input {slow fast}
check_band_abstract $::env(RTSA_BAND_VIEWS)/band_engine.lef
set_routing_layers -signal M2-M9 -clock M4-M7
set_global_routing_layer_adjustment [join $routing_layers -] 0.0
set_global_routing_layer_adjustment M8-M9 1.0

if {$timing} {
  read_extracted $spef {slow fast}
  read_sdc constraints/rtsa_func.sdc
  read_extracted $spef {slow fast}
  set_dont_use $dont_use
  set_max_fanout $max_fanout [current_design]
  set_wire_rc -clock -layer M5
  report_state "before the last repair (extracted)"

  set before [net_snapshot]
  set masters [master_snapshot]
  global_route -start_incremental
  move_slow_clock_buffers 110.0 masters
  # The nets that the repair adds are timed on placement estimates, the others on the extraction read over them, as in the repair round.
  estimate_parasitics -placement
  read_extracted $spef {slow fast}
  # The same targets as the repair round: slew with rev B's 90 ps in view, setup with 5 ps and hold with 10 ps of margin.
  repair_design -slew_margin 25 -cap_margin 10
  buffer_slow_nets 95.0 BUFx4_ASAP7_75t_L slew_6_4_last
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10
  report_state "after the last repair (extracted, placement estimates on the changed nets)"

  # Legalize only what the repair added or resized, two sites clear of its neighbours for the router's pin access (DRT-1231).
  set changed [changed_cells $masters]
  puts "== [llength $changed] cells added or resized"
  if {[llength $changed]} {
    set_placement_padding -instances $changed -left 2 -right 2
    set locked [lock_placement $masters]
    detailed_placement
    unlock_placement $locked
    set_placement_padding -instances $changed -left 0 -right 0
  }
  check_placement
  destroy_changed_wires $before
  global_route -end_incremental
}

destroy_reported_wires $names
if {[info exists ::env(LAST_DRY)]} {
  puts "== LAST_DRY set: no routing, no database written"
  exit 0
}
set_routing_layers -signal [join $routing_layers -] -clock M4-M7
file mkdir $build/reports
route_repaired [list -output_drc $build/reports/${output}.drc -droute_end_iter 64 -verbose 1]
check_antennas -report_file $build/reports/${output}_antennas.txt
save_stage $build/$output.odb
