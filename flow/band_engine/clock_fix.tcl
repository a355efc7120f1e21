# band_engine: clock leaf repair at the typical corner on the routed partition
#
# Sign-off holds register clock-pin slew to 60 ps at the typical corner. The
# first repair round on the routed partition (7_7_eco) splits the clock leaves
# on estimated wires; on its routed wires two split leaves read over the
# target in the sign-off run of the final database from 7_10_fix
# (runs/rebuild.rst): clknet_split_16 at 68.5 ps (a BUFx24 at (124.8, 51.2) um
# between four registers near x = 112 um and three registers with the stage-3
# delay line's two register-file clock pins near x = 133 um) and
# clknet_split_15 at 62.2 ps (five stage-4 registers and the stage-2
# register file's clock pins beside its driver, and two twiddle registers
# 24 um away). A swap of the leaf drivers to SLVT moved the worst pin by
# 1.4 ps only: the slew is in the wire and its load.
#
# The first version of this stage split each such leaf as repair_clock_nets
# does, moving the half of the sinks farthest from the driver to a new buffer
# at their centre. On clknet_split_15 that half held one stage-4 register,
# the register file's two clock pins and the two twiddle registers, spread
# over 23 um; the routed leaf read 81.1 ps at the stage-4 register, and its
# hold from a neighbour on the old leaf missed by 15.4 ps at FF (sign-off run
# of the final database from that version, runs/rebuild.rst). This version
# splits each slow leaf by place: the sinks fall into two groups by 2-means
# on their pin positions, the group whose centre lies farther from the driver
# moves to a new BUFx12 at that centre, and the driver moves to the centre of
# the group that it keeps. Both leaves then span one group each.
#
# The stage times the typical corner on the routed database's own extraction,
# legalizes only the new and moved buffers and routes only the nets that
# changed, on the kept wires.

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/band_engine/settings.tcl
set build $::env(BAND_BUILD)
set input $build/$::env(CLOCK_INPUT)
set spef $build/$::env(CLOCK_SPEF)
set output $::env(CLOCK_OUTPUT)
# 5 ps under sign-off's 60 ps, since the new nets are timed on estimates
set target 55.0

# Split a clock leaf into two groups of sinks by place (2-means on the pin
# positions, seeded by the two sinks farthest apart). The group whose centre
# lies farther from the driver moves to a new buffer of the given master at
# its centre; the driver moves to the centre of the group that it keeps.
proc split_leaf_by_place {net_name slew buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} {
    error "$net_name is driven by [get_property $cell ref_name], not a buffer"
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend sinks [list $pin $x $y]
  }
  if {[llength $sinks] < 2} {
    error "$net_name has [llength $sinks] sink: nothing to split"
  }
  # seeds: the two sinks farthest apart
  set far -1
  foreach a $sinks {
    foreach b $sinks {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach sink $sinks {
      lassign $sink pin x y
      set best 0
      set best_d {}
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_d eq {} || $d < $best_d} {
          set best $index
          set best_d $d
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set moved {}
    foreach index {0 1} {
      set group [lindex $groups $index]
      if {![llength $group]} {
        error "$net_name: an empty group in the split"
      }
      set sx 0
      set sy 0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      lappend moved [list [expr {round(double($sx) / [llength $group])}] [expr {round(double($sy) / [llength $group])}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set distances {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend distances [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
  }
  set away [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  set keep [expr {1 - $away}]

  set index 0
  while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findNet clknet_split_$index] ne "NULL"} {
    incr index
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set new_net [odb::dbNet_create $block clknet_split_$index]
  $new_net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] clkbuf_split_$index]
  [$inst findITerm A] connect [[sta::sta_to_db_pin $input] getNet]
  [$inst findITerm Y] connect $new_net
  foreach sink [lindex $groups $away] {
    set iterm [sta::sta_to_db_pin [lindex $sink 0]]
    $iterm disconnect
    $iterm connect $new_net
  }
  lassign [lindex $centres $away] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set old [sta::sta_to_db_inst $cell]
  lassign [lindex $centres $keep] kx ky
  $old setLocation $kx $ky
  $old setPlacementStatus PLACED
  set moved_driver [$old getName]
  puts [format "== %s at %.1f ps split by place: %d sinks stay with %s, moved to (%.1f, %.1f); %d sinks to clkbuf_split_%d (%s) at (%.1f, %.1f)" \
    $net_name $slew [llength [lindex $groups $keep]] [get_full_name $cell] [expr {double($kx) / $dbu}] [expr {double($ky) / $dbu}] \
    [llength [lindex $groups $away]] $index $buffer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $moved_driver
}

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
# A moved driver keeps its master, so it leaves the snapshot: legalization then moves it with the new buffers instead of locking it.
foreach entry $over {
  set moved_driver [split_leaf_by_place [lindex $entry 0] [lindex $entry 1] BUFx12_ASAP7_75t_L]
  dict unset masters $moved_driver
}
# Only placement estimates can time the split leaves before they are routed (the extraction still holds their old wires), and they read low: the first version's split leaf read 53.4 ps so and 81.1 ps routed.
estimate_parasitics -placement
set worst [lsort -real -decreasing -index 1 [slow_clock_nets 0.0]]
puts "== worst clock leaves after, every net on placement estimates: [lrange $worst 0 4]"
if {[info exists ::env(CLOCK_DRY)]} {
  puts "== CLOCK_DRY set: no legalization, no routing, no database written"
  exit 0
}

# Legalize only what the repair added, resized or moved, two sites clear of its neighbours for the router's pin access (DRT-1231).
# This block repeats the end of eco_final.tcl; moving it into flow/common/eco.tcl would change the stamps of every repair stage from 7_3 on.
set changed [changed_cells $masters]
puts "== [llength $changed] cells added, resized or moved"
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
