# rtsa repair after the clock tree

source flow/common/stage.tcl
source flow/rtsa/settings.tcl
source flow/rtsa/corners.tcl
set build $::env(RTSA_BUILD)

set ::clock_tree_built 1
open_top_corners $build/6_1_cts.odb {slow fast}
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal [join $routing_layers -] -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# clock leaf slew
# A leaf buffer whose registers see more than 75 ps at the slow corner, about
# 60 ps at typical, is sized up one step. The balance of the tree moves by a
# few ps only.
set block [ord::get_db_block]
set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 75.0} {
      continue
    }
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$iterm getInst] 1
      }
    }
  }
  set resized 0
  foreach driver [dict keys $drivers] {
    set master [[$driver getMaster] getName]
    if {[dict exists $larger $master]} {
      replace_cell [get_cells [$driver getName]] [dict get $larger $master]
      incr resized
    }
  }
  puts "== clock slew pass $pass: [dict size $drivers] slow leaves, $resized buffers sized up"
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
}

# Slew is repaired towards 90 ps and hold towards 10 ps of slack, so that the
# rev B limits need few changes on the frozen tree. The enable tree is
# released from its case analysis for the slew repair, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# setup at the slow corner
repair_timing -setup -repair_tns 100

# hold at the fast corner
# One call can stop early: with the port registers anchored, the first call
# gave up after 31 buffers at -47.6 ps (RSZ-0064) on the seam inputs from the
# partitions' bin ports, and a second call on its database reached +10.0 ps
# with 127 more. The call is repeated, up to three times, while hold misses.
for {set call 1} {$call <= 3} {incr call} {
  repair_timing -hold -hold_margin 10
  set hold [sta::worst_slack_cmd min]
  puts [format "== hold repair call %d: worst hold slack %.1f ps" $call [expr {$hold * 1e12}]]
  if {$hold >= 0.0} {
    break
  }
}

# legalize
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage $build/6_2_repair.odb
